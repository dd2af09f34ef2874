# ============================================================================
# scan_swap.tcl  -  every flip-flop becomes its scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_enable]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: the netlist has no scan_enable port"
}
set enable [$enable_port getNet]

# DFFHQNxN and SDFHxN share their pins D, CLK and QN; SE and SI are new.
# Both have QN only, so each chain inverts at every stage. The pin lists
# differ, so each flop is made anew under its own name and nets.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> size flavor]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            error "scan: no scan twin of $name is loaded"
        }
        set instance [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $instance]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock]
              && ![string match ICG* $name] && ![string match SDFH* $name]} {
        lappend left "[$inst getName] ($name)"
    }
}

# A flop without a twin would fall out of the chains
if {[llength $left]} {
    error "scan: [llength $left] flip-flops have no scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"
