# Deliberate fault for the macro clock skew check: the clock buffer in
# front of one table macro is cut, so no clock arrives at that macro.
# FAULT_MACRO names the macro: copy B's way1_half0, or its word 0 in the
# 256x32 derivative.
set cut_pin [get_pins $::env(FAULT_MACRO)/clk]
set cut_driver [get_pins -of_objects [get_nets -of_objects $cut_pin] -filter "direction==output"]
set_disable_timing [get_cells -of_objects $cut_driver]
