#!/usr/bin/env tclsh
# ============================================================================
# macro_set.tcl  -  SRAM views of the predictor, from the kit
# ============================================================================

# tclsh scripts/macro_set.tcl OUT SHAPE...: the views of the named shapes,
# the strip's (fakeram_256x64 fakeregfile_64x64) or the 256x32 derivative's
# (fakeram7_256x32 fakeregfile_64x64), copied into OUT with a manifest
set kit [file join $::env(FLOW_HOME) platforms asap7]
set out [lindex $argv 0]
set wanted [lrange $argv 1 end]

# Width and height in um of each shape that a macro set may take
set sizes {
    fakeram_256x64     {16.720 42.000}
    fakeram7_256x32    { 8.360 42.000}
    fakeregfile_64x64  { 8.360 28.000}
}

# The memory release withdrew this shape after a failed qualification.
set withdrawn fakeram_256x128

if {$out eq "" || ![llength $wanted]} {
    error "usage: macro_set.tcl OUT SHAPE..."
}
set shapes {}
foreach shape $wanted {
    if {$shape eq $withdrawn} {
        error "$shape is withdrawn and must not enter the macro set"
    }
    if {![dict exists $sizes $shape]} {
        error "$shape is not a shape of the predictor's macro sets"
    }
    lappend shapes $shape {*}[dict get $sizes $shape]
}

# ============================================================================
# Copy
# ============================================================================

file delete -force $out
file mkdir $out/lef $out/lib

set manifest {}
foreach {shape width height} $shapes {
    if {$shape eq $withdrawn} {
        error "$shape is withdrawn and must not enter the macro set"
    }

    set lef [file join $kit lef $shape.lef]
    set lib [file join $kit lib NLDM $shape.lib]
    foreach view [list $lef $lib] {
        if {![file exists $view]} {
            error "the kit has no $view"
        }
    }

    # The LEF must describe this shape at its data-sheet size
    set text [read [set channel [open $lef]]]
    close $channel
    if {![regexp "MACRO $shape\\s" $text]} {
        error "$lef does not define $shape"
    }
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> size_x size_y]
        || abs($size_x - $width) > 0.001 || abs($size_y - $height) > 0.001} {
        error "$lef gives $shape a size other than $width x $height um"
    }

    file copy $lef $out/lef/$shape.lef
    file copy $lib $out/lib/$shape.lib
    lappend manifest [format "%-20s %8.3f %8.3f  %s  %s" $shape $width $height \
        [lindex [exec sha256sum $out/lef/$shape.lef] 0] \
        [lindex [exec sha256sum $out/lib/$shape.lib] 0]]
}

# ============================================================================
# Manifest
# ============================================================================

set channel [open $out/manifest.txt w]
puts $channel [format "%-20s %8s %8s  %-64s  %s" shape width height lef_sha256 lib_sha256]
puts $channel [join $manifest \n]
close $channel

puts "macro set: [llength [glob $out/lef/*.lef]] shapes in $out"
