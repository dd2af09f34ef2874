# ============================================================================
# enable_eco.tcl  -  per-thread prediction enable on spare cells
# ============================================================================

# Metal-only change on the frozen base: the two thread enable registers, the
# decode of operation 3, the per-thread read flags of the lookup stages and
# the discard of a disabled thread's records are made of spare cells and
# joined to the base's nets. No cell is added, moved, resized or removed.
# The changed nets lose their wires here and are routed again by
# enable_eco_route.tcl with every other wire held.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ENABLE_ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The base's timing picks the nets that the new gates load: a net with
# little setup slack is left alone where another carries its signal.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ENABLE_ECO_BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   $::env(RESULTS_DIR)
set changed {}
set used {}

# A new gate's input is a branch from its source net's driver. Past 20 um,
# the distance within which every logic cell has a spare group, that branch
# slows the net's own edges: in the first sign-off of the change, branches of
# 40 to 150 um on the reset tree, the thread nets and the enable flops'
# outputs broke the 320 ps slew limit at SS. A source is therefore taken
# from a member of its family driven within that reach, and where none is,
# through a spare buffer beside the driver of the member with the most
# slack. Taking the nearest member whatever its slack loaded a 40 ps net
# of copy A's address path and lost 75 ps at SS.
set ::reach [expr {20.0 * $dbu}]

# ============================================================================
# Base nets
# ============================================================================

# Instance names may carry the netlist's escapes before brackets
proc inst_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "enable eco: [llength $found] instances match $pattern, not 1"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "enable eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Distance from a net's driver to a place
proc driver_distance {net x y} {
    lassign [centre [[$net getFirstOutput] getInst]] dx dy
    expr {hypot($dx - $x, $dy - $y)}
}

proc inputs_of {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "enable eco: [$inst getName] has no output"
}

proc is_kind {inst kind} {
    regexp "^${kind}x" [[$inst getMaster] getName]
}

# Nets that carry one signal through buffers and inverters, each with its
# polarity against the first (1 same, 0 inverted) and its count of cells
# from it
proc family {net} {
    set seen [dict create [$net getName] [list $net 1 0]]
    set queue [list [list $net 1 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current polarity depth
        set steps {}
        set driver [$current getFirstOutput]
        if {$driver ne "NULL"} {
            set cell [$driver getInst]
            foreach {kind flip} {BUF 0 INV 1} {
                if {[is_kind $cell $kind]} {
                    lappend steps [list [[$cell findITerm A] getNet] [expr {$flip ? !$polarity : $polarity}]]
                }
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            foreach {kind flip} {BUF 0 INV 1} {
                if {[is_kind $cell $kind]} {
                    set output [[$cell findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend steps [list $output [expr {$flip ? !$polarity : $polarity}]]
                    }
                }
            }
        }
        foreach step $steps {
            lassign $step next next_polarity
            if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] [list $next $next_polarity [expr {$depth + 1}]]
            lappend queue [list $next $next_polarity [expr {$depth + 1}]]
        }
    }
    dict values $seen
}

# Worst setup slack in ps through a net's driver
proc net_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1e30
    }
    set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e30}
}

# Whether a net has wire above the change's layers, which the router would
# take up and route anew
set ::top_level [[[ord::get_db_tech] findLayer [lindex [split $::env(ENABLE_ECO_LAYERS) -] 1]] getRoutingLevel]
proc high_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > $::top_level} {
            return 1
        }
    }
    return 0
}

# The member of a family with the wanted polarity that the filter lets
# through and that has no wire above the change's layers: of those driven
# within reach of the load's place with at least ENABLE_ECO_SLACK_FLOOR of
# setup slack, which need no buffer, the one with the most slack; where
# there is none, the one with the most slack of all, which tap then serves
# through a buffer. Ties go to the fewest cells from the family's first
# net. NULL if there is none.
proc pick {members polarity x y {filter {}}} {
    set best NULL
    set rank {0 -1e30 0}
    foreach member $members {
        lassign $member net sign depth
        if {$sign != $polarity} continue
        if {$filter ne "" && ![{*}$filter $net]} continue
        if {[$net getFirstOutput] eq "NULL" || [high_wire $net]} continue
        set slack [expr {min([net_slack $net], 1000.0)}]
        set direct [expr {$slack >= $::env(ENABLE_ECO_SLACK_FLOOR) && [driver_distance $net $x $y] <= $::reach}]
        set this [list $direct $slack $depth]
        if {[lindex $this 0] > [lindex $rank 0]
            || ([lindex $this 0] == [lindex $rank 0] && [lindex $this 1] > [lindex $rank 1])
            || ([lindex $this 0] == [lindex $rank 0] && [lindex $this 1] == [lindex $rank 1]
                && [lindex $this 2] < [lindex $rank 2])} {
            set rank $this
            set best $net
        }
    }
    return $best
}

# Registers of the base, by their RTL names
set intake_valid [inst_named {^u_train\.intake_valid\$}]
set is_packet    [inst_named {^u_train\.intake\[116\]\$}]
set op_high      [inst_named {^u_train\.intake\[115\]\$}]
set op_low       [inst_named {^u_train\.intake\[114\]\$}]
set sweep        [inst_named {^u_train\.sweep_active\$}]
set reset        [inst_named {^reset_q\$}]
set a_read       [inst_named {^u_select\.a_read\$}]
set b_read       [inst_named {^u_select\.b_read\$}]
set a_thread     [inst_named {^u_select\.a_thread\$}]
set enable_bit(0) [inst_named {^u_train\.intake\[112\]\$}]
set enable_bit(1) [inst_named {^u_train\.intake\[113\]\$}]

# The record strobe, record = intake_valid & ~is_packet & ~sweep_active: the
# one AND3 whose inputs carry exactly those three, through buffers and
# inverters from their registers
proc members {net polarity} {
    set names {}
    foreach member [family $net] {
        lassign $member item sign depth
        if {$sign == $polarity} {
            lappend names [$item getName]
        }
    }
    return $names
}
set not_packet [members [pin_net $is_packet QN] 1]
set not_sweep  [members [pin_net $sweep QN] 1]
set valid      [members [pin_net $intake_valid QN] 0]
set record_gate NULL
foreach net_name $not_packet {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^AND3x} [[$cell getMaster] getName]]} continue
        set inputs [lmap pin [inputs_of $cell] {[$pin getNet] getName}]
        set hits {}
        foreach group [list $not_packet $not_sweep $valid] {
            set count 0
            foreach name $inputs {
                if {$name in $group} {
                    incr count
                }
            }
            lappend hits $count
        }
        if {$hits eq {1 1 1}} {
            if {$record_gate ne "NULL" && $record_gate ne $cell} {
                error "enable eco: two gates could be the record strobe"
            }
            set record_gate $cell
        }
    }
}
if {$record_gate eq "NULL"} {
    error "enable eco: no AND3 record strobe of intake_valid, is_packet and sweep_active"
}
set record [[output_of $record_gate] getNet]
puts "enable eco: record strobe [$record getName] from [$record_gate getName]"

# The address path of the start lookup: the fan-in of copy A's macro address
# and enable pins back to the registers. A new pass's thread is taken from a
# member of the selected thread's family outside it, so that the address
# path gains no load.
set ::address_path {}
set queue {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_copy_a.* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set base [regsub {\[.*} [[$iterm getMTerm] getName] ""]
        if {$base in {addr_in ce_in raddr_in ren_in} && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $::address_path [$net getName]]} continue
    dict set ::address_path [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
    foreach pin [$cell getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
        }
    }
}
proc off_address_path {net} {
    expr {![dict exists $::address_path [$net getName]]}
}
puts "enable eco: [dict size $::address_path] nets on the start lookup's address path"

# ============================================================================
# Spare cells
# ============================================================================

set ::free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]]} continue
    if {[[output_of $inst] getNet] eq "NULL"} {
        dict lappend ::free [regsub {x.*} [[$inst getMaster] getName] ""] $inst
    }
}

# The free spare of a kind nearest a place, taken out of the free list
proc take {kind x y} {
    set best NULL
    set distance 1e30
    foreach inst [dict get $::free $kind] {
        lassign [centre $inst] sx sy
        set d [expr {hypot($sx - $x, $sy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        error "enable eco: no free spare $kind"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

# Nets whose pins change are routed again
proc touch {net} {
    if {[lsearch -exact $::changed $net] < 0} {
        lappend ::changed $net
    }
}

set ::shrunk {}
proc detach {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        touch $net
        dict set ::shrunk [$net getName] 1
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

proc attach {iterm net} {
    detach $iterm
    touch $net
    $iterm connect $net
}

# A spare gate of a kind near a place, its input pins on the given nets
# (pin net ...), its output on a new net of the given name
proc gate {kind x y name connections} {
    set inst [take $kind $x $y]
    $inst setDoNotTouch 0
    set inputs [inputs_of $inst]
    if {[llength $inputs] != [llength $connections] / 2} {
        error "enable eco: [$inst getName] has [llength $inputs] inputs, not [expr {[llength $connections] / 2}]"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "enable eco: [$inst getName] has no input $pin"
        }
        attach $iterm $net
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    attach [output_of $inst] $net
    $inst setDoNotTouch 1
    lappend ::used [list $inst $name]
    return $net
}

# A net for a new gate's input at a place: where the net has less setup
# slack than ENABLE_ECO_SLACK_FLOOR, or its driver stands farther than the
# reach from the place, a spare buffer next to its driver takes the load and
# the wire, so that the net gains one short branch only. One buffer serves
# every such load of a net.
set ::tapped {}
proc tap {net x y} {
    set name [$net getName]
    if {[dict exists $::tapped $name]} {
        return [dict get $::tapped $name]
    }
    set slack [net_slack $net]
    set distance [driver_distance $net $x $y]
    if {$slack >= $::env(ENABLE_ECO_SLACK_FLOOR) && $distance <= $::reach} {
        return $net
    }
    lassign [centre [[$net getFirstOutput] getInst]] dx dy
    set tapped [gate BUF $dx $dy eco_${name}_tap [list A $net]]
    puts [format "enable eco: %s, slack %.1f ps, driver %.1f um from the load, through a spare buffer" \
        $name $slack [expr {$distance / $::dbu}]]
    dict set ::tapped $name $tapped
    return $tapped
}

# A register's output with the given polarity (1 as its QN) for a load at a
# place, from the member of its family that pick chooses. Where that member
# keeps less setup slack than ENABLE_ECO_SLACK_FLOOR and the other polarity
# has that much, the output comes from the other through a spare inverter,
# as for the thread signal: on the 900 MHz base of the selection change,
# the buffer on packet bit 112's net at 29.4 ps took the worst path at SS
# from +27.3 to +11.8 ps. One inverter serves every such load of a net.
set ::inverted {}
proc register_out {inst polarity x y} {
    set members [family [pin_net $inst QN]]
    set net [pick $members $polarity $x $y]
    if {$net eq "NULL"} {
        error "enable eco: no net of [$inst getName]'s output with polarity $polarity"
    }
    if {[net_slack $net] < $::env(ENABLE_ECO_SLACK_FLOOR)} {
        set other [pick $members [expr {!$polarity}] $x $y]
        if {$other ne "NULL" && [net_slack $other] >= $::env(ENABLE_ECO_SLACK_FLOOR)} {
            set name [$other getName]
            if {![dict exists $::inverted $name]} {
                puts [format "enable eco: %s under the floor, inverted from %s" [$net getName] $name]
                dict set ::inverted $name [gate INV $x $y eco_${name}_inv [list A [tap $other $x $y]]]
            }
            return [dict get $::inverted $name]
        }
    }
    tap $net $x $y
}

# ============================================================================
# Thread enable registers
# ============================================================================

# Two spare flops beside the configuration registers hold the enables;
# their outputs are the inverted enables. A third holds the decode of
# operation 3, taken from the link as the packet is taken (the RTL's
# thread_packet), since the intake registers behind the training-cycle
# decode start paths with little slack. Each enable loads 1 in reset, the
# packet's bit 112+t on an operation 3 and its own value otherwise:
#   thread_packet <= take & data[116] & data[115] & data[114]
#   x     = thread_packet ? bit : enable             (AOI22 of inverted inputs)
#   next  = reset | x = ~(~reset & ~x)
set decode_flop [inst_named {^spare_config_flop2$}]
lassign [centre $decode_flop] cx cy
set take_net [pick [family [pin_net $intake_valid D]] 1 $cx $cy]
set taken    [gate NAND2 $cx $cy eco_taken_packet [list A [tap $take_net $cx $cy] B [tap [pin_net $is_packet D] $cx $cy]]]
set op3      [gate NAND2 $cx $cy eco_op3_n [list A [tap [pin_net $op_high D] $cx $cy] B [tap [pin_net $op_low D] $cx $cy]]]
set decode   [gate NOR2 $cx $cy eco_thread_packet_next [list A $taken B $op3]]
attach [$decode_flop findITerm D] $decode
lappend ::used [list $decode_flop "thread_packet"]
set hold  [[$decode_flop findITerm QN] getNet]
set write [gate INV $cx $cy eco_thread_packet [list A $hold]]
set reset_n [register_out $reset 1 $cx $cy]

set enable_n {}
foreach thread {0 1} {
    set flop [inst_named "^spare_config_flop$thread\$"]
    set flop_out [[$flop findITerm QN] getNet]
    lappend enable_n $flop_out
    lassign [centre $flop] fx fy
    set next [gate AOI22 $fx $fy eco_enable${thread}_kept [list A1 $write A2 [register_out $enable_bit($thread) 1 $fx $fy] B1 $hold B2 $flop_out]]
    set next_n [gate INV $fx $fy eco_enable${thread}_kept_n [list A $next]]
    set data [gate NAND2 $fx $fy eco_enable${thread}_next [list A $reset_n B $next_n]]
    attach [$flop findITerm D] $data
    lappend ::used [list $flop "thread_enable\[$thread\]"]
}
lassign $enable_n enable0_n enable1_n

# ============================================================================
# Read flags of the lookup stages
# ============================================================================

# flag <= read_enable & enable[thread]; the enable of the pass's thread is
# an AOI22 of the inverted enables: ~(t & ~en1 | ~t & ~en0)
proc thread_pair {members x y {filter {}}} {
    set positive [pick $members 1 $x $y $filter]
    set negative [pick $members 0 $x $y $filter]
    if {$positive eq "NULL" && $negative eq "NULL"} {
        error "enable eco: no usable net of the thread signal"
    }

    # A polarity that no net carries comes from the other through a spare
    # inverter
    foreach net [list $positive $negative] {
        if {$net ne "NULL"} {
            puts [format "enable eco: thread net %s, slack %.1f ps" [$net getName] [net_slack $net]]
        }
    }

    # So does a polarity whose best net has less setup slack than
    # ENABLE_ECO_SLACK_FLOOR where the other has that much: a buffer beside
    # a driver still loads the net. On the 900 MHz base of the selection
    # change, the inverted record thread (28.1 ps, an SDFHx1 at 120 ps of
    # slew) lost 37.5 ps to its spare buffer and missed setup at SS by
    # 9.4 ps on its way to copy A's counter bank, while the other polarity
    # kept 379 ps.
    set floor $::env(ENABLE_ECO_SLACK_FLOOR)
    if {$positive ne "NULL" && $negative ne "NULL"} {
        if {[net_slack $negative] < $floor && [net_slack $positive] >= $floor} {
            puts [format "enable eco: thread net %s under the floor, inverted from %s" \
                [$negative getName] [$positive getName]]
            set negative NULL
        } elseif {[net_slack $positive] < $floor && [net_slack $negative] >= $floor} {
            puts [format "enable eco: thread net %s under the floor, inverted from %s" \
                [$positive getName] [$negative getName]]
            set positive NULL
        }
    }
    if {$positive eq "NULL"} {
        set positive [gate INV $x $y eco_[$negative getName]_n [list A [tap $negative $x $y]]]
    }
    if {$negative eq "NULL"} {
        set negative [gate INV $x $y eco_[$positive getName]_n [list A [tap $positive $x $y]]]
    }
    list [tap $positive $x $y] [tap $negative $x $y]
}

# a stage: the thread selected in this cycle
lassign [centre $a_read] ax ay
set select [family [pin_net $a_thread D]]
lassign [thread_pair $select $ax $ay off_address_path] thread thread_n
puts "enable eco: thread of a new pass from [$thread getName] and [$thread_n getName]"
set a_enable [gate AOI22 $ax $ay eco_a_enable [list A1 $thread A2 [tap $enable1_n $ax $ay] B1 $thread_n B2 [tap $enable0_n $ax $ay]]]
set a_flag   [gate AND2 $ax $ay eco_a_read [list A [tap [pin_net $a_read D] $ax $ay] B $a_enable]]
attach [$a_read findITerm D] $a_flag

# b stage: the a stage's thread
lassign [centre $b_read] bx by
lassign [thread_pair [family [pin_net $a_thread QN]] $bx $by] thread_n thread
set b_enable [gate AOI22 $bx $by eco_b_enable [list A1 $thread A2 [tap $enable1_n $bx $by] B1 $thread_n B2 [tap $enable0_n $bx $by]]]
set b_flag   [gate AND2 $bx $by eco_b_read [list A [tap [pin_net $b_read D] $bx $by] B $b_enable]]
attach [$b_read findITerm D] $b_flag

# ============================================================================
# Record discard
# ============================================================================

# A record of a disabled thread writes no counter and queues no table
# write; resolve_ready keeps the condition it had, on the write that the
# record would have queued. The enable of the record's thread (bit 115)
# gates the record strobe into the counter write, and the table write into
# the queue, after the branch that forms resolve_ready.
set port_driver [[[$block findBTerm resolve_ready] getNet] getFirstOutput]
set ready_gate [$port_driver getInst]
while {[is_kind $ready_gate BUF]} {
    set ready_gate [[[[$ready_gate findITerm A] getNet] getFirstOutput] getInst]
}

# Cells of a net's fan-in cone, back to registers and macros
proc cone {net} {
    set cells {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
        dict set cells [$cell getName] 1
        foreach pin [inputs_of $cell] {
            if {[$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
    return $cells
}

# The table write: the input of resolve_ready's gate whose cone holds a
# load of the record strobe
set record_loads {}
foreach pin [$record getITerms] {
    if {[$pin isInputSignal]} {
        lappend record_loads $pin
    }
}
set table_write NULL
foreach pin [inputs_of $ready_gate] {
    set cells [cone [$pin getNet]]
    foreach load $record_loads {
        if {[dict exists $cells [[$load getInst] getName]]} {
            set table_write [$pin getNet]
            set write_path [[$load getInst] getName]
        }
    }
}
if {$table_write eq "NULL"} {
    error "enable eco: no input of [$ready_gate getName] depends on the record strobe"
}
puts "enable eco: table write [$table_write getName] into resolve_ready's [$ready_gate getName]"

# The new gates stand beside the loads that they take over, so that the
# strobe's wire keeps its length
set counter_loads {}
set sx 0.0
set sy 0.0
foreach load $record_loads {
    if {[[$load getInst] getName] ne $write_path} {
        lappend counter_loads $load
        lassign [centre [$load getInst]] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
    }
}
if {![llength $counter_loads]} {
    error "enable eco: the record strobe feeds no counter write"
}
set rx [expr {int($sx / [llength $counter_loads])}]
set ry [expr {int($sy / [llength $counter_loads])}]
lassign [thread_pair [family [pin_net $op_high QN]] $rx $ry] thread_n thread
set r_enable [gate AOI22 $rx $ry eco_record_enable [list A1 $thread A2 [tap $enable1_n $rx $ry] B1 $thread_n B2 [tap $enable0_n $rx $ry]]]

# Counter writes: every load of the strobe off the table write's path. An
# AND gate there takes the enable on another of its inputs, the one with
# the most slack, so that the strobe, which also forms resolve_ready,
# keeps its wire; any other load takes the strobe and the enable.
set index 0
foreach load $counter_loads {
    set cell [$load getInst]
    set other NULL
    if {[regexp {^AND[2-5]x} [[$cell getMaster] getName]]} {
        set best -1e30
        foreach pin [inputs_of $cell] {
            if {$pin eq $load || [$pin getNet] eq "NULL" || [high_wire [$pin getNet]]} continue
            if {[net_slack [$pin getNet]] > $best} {
                set best [net_slack [$pin getNet]]
                set other $pin
            }
        }
    }
    lassign [centre $cell] cx cy
    if {$other ne "NULL"} {
        set kept [gate AND2 $cx $cy eco_record_input$index [list A [$other getNet] B $r_enable]]
        attach $other $kept
    } else {
        set kept [gate AND2 $cx $cy eco_record$index [list A $record B $r_enable]]
        attach $load $kept
    }
    incr index
}

# The table write's polarity against the record strobe, from the cells on
# every path between them: the synthesized net may be the inverted write.
proc inverting {cell} {
    set master [[$cell getMaster] getName]
    if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} {
        return 1
    }
    if {[regexp {^(BUF|AND|OR|AO|OA|HB)} $master]} {
        return 0
    }
    error "enable eco: $master on the table write's path is not unate"
}

proc parities {net target cells parity} {
    if {$net eq $target} {
        return [list $parity]
    }
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set cell [$pin getInst]
        if {![dict exists $cells [$cell getName]]} continue
        set next [[output_of $cell] getNet]
        lappend found {*}[parities $next $target $cells [expr {$parity ^ [inverting $cell]}]]
    }
    lsort -unique $found
}

set write_parity [parities $record $table_write [cone $table_write] 0]
if {[llength $write_parity] != 1} {
    error "enable eco: the table write [$table_write getName] is not unate in the record strobe"
}
puts "enable eco: table write [$table_write getName] is the [expr {$write_parity ? {inverted} : {true}}] write"

# Queue: every load of the table write but resolve_ready's gate takes the
# write of a kept record: write & enable, or ~write | ~enable where the net
# is the inverted write. Synthesis may spread the write over nets joined by
# buffers and inverters: on the 850 MHz base of the selection change the
# queue count and the entries' ages read the true write, and only the
# inverted copy behind it reached resolve_ready's gate (run 33). Each net of
# the write's family with loads outside the family therefore gets a gated
# copy of its own.
set r_disable NULL
set index 0
foreach member [family $table_write] {
    lassign $member net sign depth
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set cell [$pin getInst]
        if {$cell eq $ready_gate} continue
        if {[is_kind $cell BUF] || [is_kind $cell INV]} {
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact [lmap item [family $table_write] {lindex $item 0}] $output] >= 0} {
                continue
            }
        }
        lappend loads $pin
    }
    if {![llength $loads]} continue
    set inverted [expr {$sign ? $write_parity : !$write_parity}]
    lassign [centre [[$net getFirstOutput] getInst]] wx wy
    if {$inverted} {
        if {$r_disable eq "NULL"} {
            set r_disable [gate INV $wx $wy eco_record_disable [list A $r_enable]]
        }
        set queued [gate OR2 $wx $wy eco_table_write_n$index [list A $net B $r_disable]]
    } else {
        set queued [gate AND2 $wx $wy eco_table_write$index [list A $net B $r_enable]]
    }
    puts "enable eco: [llength $loads] loads of [$net getName] take the [expr {$inverted ? {inverted} : {true}}] write of a kept record"
    foreach load $loads {
        attach $load $queued
    }
    incr index
}

# ============================================================================
# Results
# ============================================================================

# A net that lost a pin is routed again in full, since its old wire would
# still reach that pin, and loses any wire above the change's layers. A net
# that only gained pins keeps its wire, and the router adds the branches to
# its new pins; it must have no wire above those layers, which the router
# would take up.
foreach net $changed {
    if {![dict exists $::shrunk [$net getName]] && [high_wire $net]} {
        error "enable eco: net [$net getName] gained pins and has wire above the change's layers"
    }
    if {[dict exists $::shrunk [$net getName]] && [high_wire $net]} {
        puts "enable eco: net [$net getName] is routed again and loses its wire above the change's layers"
    }
}
set rerouted 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $::shrunk [$net getName]]} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}

set file [open $out/eco_nets.txt w]
foreach net [lsort [lmap net $changed {$net getName}]] {
    puts $file $net
}
close $file

set file [open $out/eco_cells.txt w]
foreach item $used {
    lassign $item inst function
    lassign [$inst getLocation] x y
    puts $file [format "%-28s %-22s %-28s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        $function [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

puts "enable eco: [llength $used] spare cells used, [llength $changed] nets to route,\
    $rerouted of them routed again in full"
write_db $out/enable_eco_edit.odb
write_def $out/enable_eco_edit.def
