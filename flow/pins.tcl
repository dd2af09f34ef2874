# ============================================================================
# pins.tcl  -  pin edges by port group
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# Names of the ports of a group, found by query
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# North edge: redirects and resolved records, above the logic that registers
# them. South edge: the prediction bus and its credits.
set_io_pin_constraint -pin_names [port_names {redirect_* resolve_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {predict_*}] -region bottom:*

# Short edges: clock and reset at the middle of the west edge, scan in on the
# west and scan out on the east.
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
    -region [format "left:%.2f-%.2f" [expr {$middle - 3}] [expr {$middle + 3}]]
set_io_pin_constraint -pin_names [port_names {scan_enable scan_in*}] -region left:*
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region right:*
