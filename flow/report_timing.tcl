# Timing of a placed stage in one mode, as sign-off constrains it, with ideal clocks
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report [open $results/timing_$mode.txt w]
foreach clock {clk ctl_clk} {
    foreach delay {max min} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        puts $report [format "%s %s %s wns_ps %s tns_ps %.1f failing %d" $mode $clock $kind $worst $total $failing]
    }
}
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $results/timing_${mode}_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $results/timing_${mode}_paths.txt
check_setup -verbose > $results/timing_${mode}_check_setup.txt
