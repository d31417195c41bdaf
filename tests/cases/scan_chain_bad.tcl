# Placed DEF in which chain 7 skips its first flop, one flop shorter than stitched
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]

# Scan input that a net reaches, directly or through buffers
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[string match BUF* $master]} {
            set found [next_scan_input [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set first [next_scan_input [[$block findBTerm {scan_in[7]}] getNet]]
if {$first eq ""} {
    error "chain 7 has no first flop"
}
set second [next_scan_input [[[$first getInst] findITerm QN] getNet]]
if {$second eq ""} {
    error "chain 7 has no second flop"
}
set chain_net [$first getNet]
$second disconnect
$second connect $chain_net
puts "chain 7: [[$second getInst] getName] now takes the input of [[$first getInst] getName]"

write_def $::env(CASE_OUT)
