# Standard cells of a DEF or Verilog netlist by threshold voltage, against the SLVT limit

lassign $argv path
set slvt_limit_pct 25.0

# Well taps, fill and decap cells hold no logic and are left out
set physical {^(TAPCELL|FILLER|DECAP)}

set counts {L 0 SL 0 R 0}
set other {}
set masters {}
set file [open $path]
if {[string match *.def $path]} {
    set in_components 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s} $line]} {
            set in_components 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set in_components 0
        } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
} else {
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master] && $master ni {module input output wire}} {
            lappend masters $master
        }
    }
}
close $file

set macros 0
set skipped 0
foreach master $masters {
    if {[regexp $physical $master]} {
        incr skipped
    } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {[string match fakeregfile_* $master]} {
        incr macros
    } else {
        dict incr other $master
    }
}

set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$cells == 0 || [dict size $other] > 0} {
    puts "FAIL slvt_share: [expr {$cells == 0 ? {no standard cell found} : "unknown masters [dict keys $other]"}] in $path"
    puts "0 passed, 1 failed"
    exit 1
}

proc share {count total} {
    format "%d (%.1f%%)" $count [expr {100.0 * $count / $total}]
}
puts "$path: $cells cells, $macros macros, $skipped taps and fill left out"
puts "LVT [share [dict get $counts L] $cells], SLVT [share [dict get $counts SL] $cells], RVT [share [dict get $counts R] $cells]"

set slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_pct <= $slvt_limit_pct} {
    puts [format "pass slvt_share: %.1f%% of cells, at most %.0f%%" $slvt_pct $slvt_limit_pct]
    puts "1 passed, 0 failed"
} else {
    puts [format "FAIL slvt_share: %.1f%% of cells, at most %.0f%%" $slvt_pct $slvt_limit_pct]
    puts "0 passed, 1 failed"
    exit 1
}
