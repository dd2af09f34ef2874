# ============================================================================
# pins.tcl  -  pins placed as in the release 1.0 abstract
# ============================================================================

# Integrators have placed the release 1.0 abstract, so every signal pin keeps
# the layer and shape that it has there. The abstract's pins were placed by
# edge: redirects and resolved records north, the prediction bus south, clock
# and reset at the middle of the west edge, scan in west and scan out east.
set channel [open $::env(PIN_REFERENCE_LEF)]
set text [read $channel]
close $channel

# The shapes are made in the database, since place_pin takes a centre and a
# size and moved edges by a grid unit.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set placed 0
foreach {match name layer x1 y1 x2 y2} [regexp -all -inline \
        {PIN (\S+)\s+DIRECTION \w+ ;\s+USE (?:SIGNAL|CLOCK) ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END\s} $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of the reference abstract is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {
        expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus FIRM
    incr placed
}

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact {SIGNAL CLOCK} [$bterm getSigType]] >= 0} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins: the reference abstract places $placed pins, the design has $ports signal ports"
}
puts "pins: $placed pins placed as in $::env(PIN_REFERENCE_LEF)"
