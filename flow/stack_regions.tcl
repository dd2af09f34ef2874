# ============================================================================
# stack_regions.tcl  -  each thread's return stack at its own end of the strip
# ============================================================================

# The specification (section 9.4) plans one thread at each end of the strip.
# Left free, the placer split the threads on two of three seeds: both return
# stacks at the west end, or thread 1's stack west of thread 0's store, and
# the stores' wires then crossed the middle of the band, where global
# routing overflowed (run 19). Each thread's return stack is kept to a
# region at its end, as wide as its cells need at STACK_REGION_DENSITY over
# the core's height; the checkpoint store follows its stack. The placer
# keeps other cells out of a region, so a region holds the stack alone and
# is no wider than it needs.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set height [expr {[$core yMax] - [$core yMin]}]

foreach {thread side} {0 west 1 east} {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match "u_thread$thread.u_stack.*" [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    if {[llength $members] < 1000} {
        error "stack regions: thread $thread's return stack has [llength $members] cells"
    }
    set width [expr {int(ceil($area / $::env(STACK_REGION_DENSITY) / $height))}]
    set width [expr {$width + ($pitch - $width % $pitch)}]
    if {$side eq "west"} {
        set x0 [$core xMin]
        set x1 [expr {[$core xMin] + $width}]
    } else {
        set x0 [expr {[$core xMax] - $width}]
        set x1 [$core xMax]
    }
    set region [odb::dbRegion_create $block stack$thread]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "stack region %d: %d cells, %.1f um2, x %.2f to %.2f um" $thread [llength $members] \
              [expr {$area / $dbu / $dbu}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
