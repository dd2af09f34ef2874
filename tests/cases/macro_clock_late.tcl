# Deliberate fault for the macro clock skew check: the clock buffer in
# front of one table macro is cut, so no clock arrives at that macro.
set cut_pin [get_pins {u_copy_b.u_table.way1_half0.u_macro/clk}]
set cut_driver [get_pins -of_objects [get_nets -of_objects $cut_pin] -filter "direction==output"]
set_disable_timing [get_cells -of_objects $cut_driver]
