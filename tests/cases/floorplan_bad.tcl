# Placed layout with one fault of each kind, made from a good placed DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]
set expected {}

# A page bank turned upside down
foreach inst [$block getInsts] {
    if {[regexp {page_bank[^0-9]*0} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        lappend expected orientation/[$inst getName]
        set bank $inst
        break
    }
}

# A cell inside that bank's halo
set box [$bank getBBox]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - 500}] [$box yMin]
        lappend expected keepout/[$bank getName]
        break
    }
}

# A media pin on the north edge
set pin [lindex [[$block findBTerm {media_in_data[5]}] getBPins] 0]
set pin_box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer [$pin_box xMin] [expr {$top - [$pin_box dy]}] [$pin_box xMax] $top
lappend expected pin_sides

# Two media output bits out of order
set first_pin [lindex [[$block findBTerm {media_out_data[10]}] getBPins] 0]
set second_pin [lindex [[$block findBTerm {media_out_data[11]}] getBPins] 0]
set first [lindex [$first_pin getBoxes] 0]
set second [lindex [$second_pin getBoxes] 0]
set shift [expr {[$second xMin] - [$first xMin]}]
set layer [$first getTechLayer]
set first_box [list [expr {[$first xMin] + $shift}] [$first yMin] [expr {[$first xMax] + $shift}] [$first yMax]]
set second_box [list [expr {[$second xMin] - $shift}] [$second yMin] [expr {[$second xMax] - $shift}] [$second yMax]]
odb::dbBox_destroy $first
odb::dbBox_destroy $second
odb::dbBox_create $first_pin $layer {*}$first_box
odb::dbBox_create $second_pin $layer {*}$second_box
lappend expected media_out_order

# A flop of chain 3 clocked by ctl_clk
set clock_net [[$block findBTerm ctl_clk] getNet]
set net [[$block findBTerm {scan_in[3]}] getNet]
set flop ""
while {$flop eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set flop $inst
        } elseif {[$iterm isInputSignal]} {
            set next [[$inst findITerm Y] getNet]
        }
    }
    set net $next
}
[$flop findITerm CLK] connect $clock_net
lappend expected chain/3

# Chain 5 ending at a functional output instead of its scan output
set scan_out [$block findBTerm {scan_out[5]}]
set end_net [$scan_out getNet]
$scan_out disconnect
set other [$block findBTerm {axil_rdata[0]}]
$other disconnect
$other connect $end_net
lappend expected chain/5

write_def $::env(CASE_OUT)
set file [open $::env(CASE_EXPECTED) w]
puts $file [join $expected \n]
close $file
