# Power grid: M1 rails, straps on M2, M5 and M6, denser M5 and M7 over the register files, supply across the block on M8 and M9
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
# They carry no signal, so the straps take the whole pitch but for the spacing: 2.0 um wide, 1.6 um apart.
# M9 keeps a strap under every bump.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than the generated arrays, which break the kit's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: each draws about 8.5 mW at sign-off, 82% of the block's power in 17 places. With the core's
# M5 straps alone, one strap pair crossed each file every 5.4 um and the current ran along M6 to an M7 strap up to
# 5.4 um away: the files were the worst points of both rails, 8 mV below the cells beside them. Over each file,
# M5 straps at 1.08 um take its M4 stripes, and M7 straps at 3.6 um lift the current to M8 from every M6 strap
# within 1.8 um. The files' signal pins lie on M4 at one edge and are reached on M4.
# The core grid stops 1 um from each file, half its placement halo, so that the rails of the rows beside the halo
# keep their vias to the core's M5 straps.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [list $grid_halo $grid_halo $grid_halo $grid_halo] -cells {fakeregfile_128x64 fakeregfile_64x64}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.12 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.0 -pitch 3.6 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

save_stage 4_grid
