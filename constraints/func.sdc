# ============================================================================
# func.sdc  -  functional mode at 850 MHz
# ============================================================================
# The 900 MHz grade's constraints (func_900.sdc) are made from this file by
# scripts/grade_files.py, with the period below changed; edit only this file.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

# Period in ps of the grade: 1176 at 850 MHz
set func_period_ps 1176
create_clock -name clk -period $func_period_ps [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in this mode. The layout flow sets SCAN_ENABLE_FREE and
# leaves the enable free, so that the shift paths get hold repair as well.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Functional mode: the scan muxes select the functional data.
    set_case_analysis 0 [get_ports scan_enable]
}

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

# Redirect and reset: 590 ps
set_input_delay {*}$outside -max 590 [get_ports {redirect_* rst_n}]
set_input_delay {*}$outside -min 0   [get_ports {redirect_* rst_n}]

# Resolved records: 530 ps
set_input_delay  {*}$outside -max 530 [get_ports {resolve_valid resolve_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {resolve_valid resolve_data*}]
set_output_delay {*}$outside -max 530 [get_ports resolve_ready]
set_output_delay {*}$outside -min 0   [get_ports resolve_ready]

# Predictions and credits: 470 ps
set_input_delay  {*}$outside -max 470 [get_ports predict_credit_*]
set_input_delay  {*}$outside -min 0   [get_ports predict_credit_*]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" predict_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" predict_*]

# Scan: 590 ps in, 470 ps out
set_input_delay  {*}$outside -max 590 [get_ports {scan_enable scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_enable scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# Where synthesis and the layout flow leave the enable free, it is timed for
# the hold of the shift paths only. It is held in both modes, so there it gets
# the whole period: the 590 ps budget had the repairs build its fanout tree
# of about 600 SLVT buffers (run 13).
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$outside -max 0 [get_ports scan_enable]
}
