#!/usr/bin/env tclsh
# ============================================================================
# check_withdrawn.tcl  -  no trace of the withdrawn SRAM shape
# ============================================================================

set withdrawn fakeram_256x128

# Folders are searched through; gzip files are read unpacked
set files {}
foreach path $argv {
    if {[file isdirectory $path]} {
        set pending [list $path]
        while {[llength $pending]} {
            set pending [lassign $pending folder]
            foreach entry [lsort [glob -nocomplain -directory $folder *]] {
                if {[file isdirectory $entry]} {
                    lappend pending $entry
                } else {
                    lappend files $entry
                }
            }
        }
    } elseif {[file exists $path]} {
        lappend files $path
    } else {
        puts "withdrawn shape: FAIL, $path is missing"
        exit 1
    }
}

if {![llength $files]} {
    puts "withdrawn shape: FAIL, nothing to read in $argv"
    exit 1
}

set found 0
foreach file $files {
    if {[string match *$withdrawn* [file tail $file]]} {
        puts "$file: file of the withdrawn shape"
        incr found
    }
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
        zlib push gunzip $channel
    }
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string first $withdrawn $line] >= 0} {
            puts "$file:$number: [string trim $line]"
            incr found
        }
    }
    close $channel
}

if {$found} {
    puts "withdrawn shape: FAIL, $found places name $withdrawn"
    exit 1
}
puts "withdrawn shape: PASS, [llength $files] files hold no $withdrawn"
