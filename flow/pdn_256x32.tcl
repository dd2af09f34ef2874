# ============================================================================
# pdn_256x32.tcl  -  power grid of the 256x32 derivative
# ============================================================================

# The strip's grid (flow/pdn.tcl, which stays as it is, since its content is
# part of the strip's frozen build), with the SRAM grid on the derivative's
# macros: the 256x32 table macros and the 64x64 counter banks
# (Specification, section 16).

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails under the cell rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps     layer  width  spacing  pitch  offset
# M7 to M9 are twice as dense as the lower straps need, because the counter
# banks draw 4.7 mW each from 8 um of width and most of the row's current
# reaches them sideways over M7 and M8.
foreach {layer width spacing pitch offset} {
             M5     0.120  0.072     5.400  0.300
             M6     0.288  0.096     5.400  0.513
             M7     0.544  0.480     5.400  1.000
             M8     1.600  1.600    10.800  2.000
             M9     1.600  1.600    10.800  2.000
} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
# Global routing overflowed by a track or two at the M5 strap columns, where
# each via stack from a rail to a strap blocks M4 tracks. Where PDN_ONGRID
# names layers (the 900 MHz grade), the stacks sit on those layers' tracks
# and block fewer of them (run 19).
if {$::env(PDN_ONGRID) ne ""} {
    add_pdn_connect -grid core -layers {M2 M5} -ongrid $::env(PDN_ONGRID)
} else {
    add_pdn_connect -grid core -layers {M2 M5}
}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the kit's cut spacing on V6 and the stream-out of
# V8: give both cut pitches of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# SRAM grid
# ============================================================================

# The macros' supply pins are M4 rails across their full width. The core
# grid's M5 straps cross them, and this grid joins the two.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_256x32 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
# Dense M5 over the macros, so that the M4 rails of each macro, 8.36 um wide
# for the table macros and the counter banks alike, get eight straps rather
# than one or two.
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
