# ============================================================================
# shift.sdc  -  scan shift mode at 100 MHz
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every scan flop takes its scan input, and the clock gates pass
# the clock through their test enable.
set_case_analysis 1 [get_ports scan_enable]

# Shift mode: the reset stays inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so the macros take twice the cell derate,
# and their setup times the late one too. An early derate on their checks
# would ease hold, so there is none.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Ports, from the mean clock arrival at the registers
# ============================================================================

set outside [at_mean_arrival clk]

# Every port: 3000 ps
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
