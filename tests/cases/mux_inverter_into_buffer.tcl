# Deliberate fault for the macro pin hold check: an inverter of a
# synthesized address or enable mux, after the mux's last gate, is given a
# buffer's master, a family of another function. The check accepts a mux
# cell resized within its function only, so every pin behind that cell must
# count it. The cell is the first such inverter in the order of the check's
# pins.
set block  $::layout_block
set chosen ""
dict for {pin cells} $::mux {
    foreach cell [lrange $cells 0 end-1] {
        lassign $cell name kind
        if {$kind eq "INV" && [$block findInst $name] ne "NULL"} {
            set chosen $name
            break
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    error "no inverter after an address or enable mux in the synthesized netlist"
}
set master [[$block getDataBase] findMaster BUFx4_ASAP7_75t_R]
if {![[$block findInst $chosen] swapMaster $master]} {
    error "cannot give $chosen a buffer's master"
}
puts "fault: $chosen given BUFx4_ASAP7_75t_R"
