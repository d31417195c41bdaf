# Copies of the hand-off views with one fault in each kind of view, and the rules that must fail on them
lassign $argv source target corners
file mkdir $target
foreach corner $corners {
    file mkdir $target/$corner
}
set expected {}

proc copy_lines {from to edit} {
    set in [open $from]
    set out [open $to w]
    set lambda [list line $edit]
    while {[gets $in line] >= 0} {
        set line [apply $lambda $line]
        if {$line ne "\0"} {
            puts $out $line
        }
    }
    close $in
    close $out
}

# Views that stay as they are
foreach name [concat pce_shift.sdc [lmap corner [lrange $corners 1 end] {string cat $corner/pce.lib}] \
        [lmap corner [lrange $corners 1 end] {string cat $corner/pce.spef}]] {
    file link -symbolic $target/$name [file normalize $source/$name]
}

# Abstract: the first media input bit moved from the south edge to the west edge
set ::moving 0
copy_lines $source/pce.lef $target/pce.lef {
    if {[string trim $line] eq "PIN media_in_data\[0\]"} {
        set ::moving 1
    } elseif {$::moving && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
        set ::moving 0
        return [format "%s0 50.0 %.3f %.3f ;" $indent [expr {$y1 - $y0}] [expr {50.0 + $x1 - $x0}]]
    }
    return $line
}
lappend expected lef_pins

# Timing model of the first corner: media_in_last removed
set first [lindex $corners 0]
set ::depth 0
copy_lines $source/$first/pce.lib $target/$first/pce.lib {
    if {$::depth == 0 && [regexp {^\s*pin\("media_in_last"\) \{} $line]} {
        set ::depth 1
        return "\0"
    }
    if {$::depth > 0} {
        incr ::depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        return "\0"
    }
    return $line
}
lappend expected liberty_$first

# Functional constraints: a port that the block does not have
file copy $source/pce_func.sdc $target/pce_func.sdc
set sdc [open $target/pce_func.sdc a]
puts $sdc "set_input_delay 100 -clock clk \[get_ports {media_in_parity}\]"
close $sdc
lappend expected func_sdc

# Parasitics of the first corner: the first net with a load removed
set ::state before
copy_lines $source/$first/pce.spef $target/$first/pce.spef {
    switch $::state {
        before {
            if {[string match {\*D_NET *} $line]} {
                set ::state net
                set ::net [list $line]
                set ::loads 0
                return "\0"
            }
        }
        net {
            lappend ::net $line
            if {[regexp {^\*I \S+ I } $line]} {
                incr ::loads
            }
            if {$line eq "*END"} {
                if {$::loads > 0} {
                    set ::state after
                    return "\0"
                }
                set ::state before
                return [join $::net \n]
            }
            return "\0"
        }
    }
    return $line
}
lappend expected func_spef_$first shift_spef_$first

# Netlist: a flop with no clock
copy_lines $source/pce.v $target/pce.v {
    if {$line eq "endmodule"} {
        return [join {
            " wire views_bad_clock;"
            " wire views_bad_data;"
            " wire views_bad_output;"
            " DFFHQNx1_ASAP7_75t_L views_bad_flop (.CLK(views_bad_clock), .D(views_bad_data), .QN(views_bad_output));"
            "endmodule"} \n]
    }
    return $line
}
lappend expected func_unconstrained

set file [open $target/expected w]
puts $file [join $expected \n]
close $file
puts "faulty views in $target: [join $expected {, }]"
