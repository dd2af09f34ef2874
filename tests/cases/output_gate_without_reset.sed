# Deliberate fault for the four-state check: the output register's clock
# gate loses the reset from its enable, so the gated prediction registers
# keep their unknown power-up values after reset.
s/\.enable      (load | ~rst_n),/.enable      (load),/
