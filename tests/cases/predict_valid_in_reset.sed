# Deliberate fault for the bench's judging of reset cycles: a pass that is
# due on the port when rst_n falls is still delivered in the second reset
# cycle.
s/assign load         = deliver & rst_n &/assign load         = deliver \&/
