# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails, straps and the M7 block pins
set m7_pitch  [setting PDN_M7_PITCH 10.8]
set m7_offset [setting PDN_M7_OFFSET 2.7]
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset keeps every strap over an SRAM either fully on the ends of
# its M4 supply stripes or clear of them, since a strap that overlaps a
# stripe end by less than its width gets no via there.
set m5_offset [setting PDN_M5_OFFSET 0.3]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array leaves its cuts closer than the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM supply stripes on M4, joined from the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro \
    -cells [list $ring_master $store_master] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# List the M7 straps, where the supply is fed
foreach net_name {VDD VSS} {
    set positions {}
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            lappend positions [format %.3f [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]]
        }
    }
    set positions [lsort -real -unique $positions]
    puts "$net_name M7 straps: [llength $positions], centres at x = [join $positions {, }] um"
}
