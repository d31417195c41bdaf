# Power grid: M1 rails, straps on M2, M5 and M6, supply across the block on M8 and M9
source [file join [file dirname [info script]] common.tcl]
load_stage 3_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M6 and M8 both run east to west, so short M7 straps join them. At this pitch they take about 10% of M7's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
# Sign-off takes M8 and M9 at 0.4 ohm a square. At a pitch of 21.6 um the static drop reached 7.9% on VSS, most
# of it along M9 between the bumps and the nearest M8 strap of their net, so both layers run at a third of that.
# M9 keeps a strap under every bump.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than the generated arrays, which break the kit's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: their M4 supply stripes join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -cells {fakeregfile_128x64 fakeregfile_64x64}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 4_grid
