# Failing conditions of the flow through placement, read from its logs and reports
lassign $argv layout

set stages {1_floorplan 2_macros 3_pins 4_grid 5_taps 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place}
set placed $layout/9_detail_place.def
set passed 0
set failed 0

proc judge {rule ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass $rule: $detail"
    } else {
        incr failed
        puts "FAIL $rule: $detail"
    }
}

proc read_lines {path} {
    if {![file readable $path]} {
        return ""
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

# No constraint of any stage met an object that is not there or did nothing
foreach log [concat [lmap stage $stages {string cat $layout/$stage.log}] $layout/report_timing.log] {
    set lines [read_lines $log]
    set name [file tail $log]
    if {[llength $lines] == 0} {
        judge constraints/$name 0 "log missing or empty"
        continue
    }
    set messages [lsearch -all -inline -regexp $lines {^(\[(WARNING|ERROR) STA-[0-9]+\]|\[ERROR|Error:)}]
    if {[llength $messages] > 0} {
        judge constraints/$name 0 "[llength $messages] messages, first: [lindex $messages 0]"
    } else {
        judge constraints/$name 1 "no timing warning or error"
    }
}

# Unconstrained endpoints and other setup faults, as the timing check at placement lists them in each mode.
# It writes nothing when all is well, so the report must be newer than the placed layout.
foreach mode {func shift} {
    set path $layout/timing_${mode}_check_setup.txt
    if {![file exists $path] || ![file exists $placed] || [file mtime $path] < [file mtime $placed]} {
        judge unconstrained/$mode 0 "$path missing or older than the placed layout"
        continue
    }
    set lines [lsearch -all -inline -not -exact [read_lines $path] ""]
    if {[llength $lines] == 0} {
        judge unconstrained/$mode 1 "no unconstrained endpoint, unclocked register or missing port delay"
    } else {
        judge unconstrained/$mode 0 "[lindex $lines 0] ([llength $lines] lines)"
    }
}

# Macros: the expected ones, each in R0 or MY, with its origin in the core
set floorplan [read_lines $layout/floorplan.txt]
set core_width ""
foreach line $floorplan {
    regexp {^core_um ([0-9.]+) x ([0-9.]+)} $line -> core_width core_height
    regexp {^die_um ([0-9.]+) x ([0-9.]+)} $line -> die_width die_height
}
set macros [read_lines $layout/macros.txt]
if {$core_width eq "" || [llength $macros] == 0} {
    judge macros 0 "floorplan.txt or macros.txt missing or unparsed"
} else {
    set margin_x [expr {($die_width - $core_width) / 2}]
    set margin_y [expr {($die_height - $core_height) / 2}]
    set bad {}
    foreach line $macros {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> name master orient x y]} {
            lappend bad "unparsed line '$line'"
        } elseif {$orient ni {R0 MY}} {
            lappend bad "$name in $orient"
        } elseif {$x < $margin_x || $y < $margin_y || $x > $margin_x + $core_width || $y > $margin_y + $core_height} {
            lappend bad "$name at $x $y outside the core"
        }
    }
    set placement [read_lines $layout/9_detail_place.log]
    foreach line [lsearch -all -inline -regexp $placement {^\[(WARNING|ERROR) DPL-[0-9]+\]}] {
        lappend bad $line
    }
    if {[llength $macros] != 17} {
        judge macros 0 "[llength $macros] macros, 17 expected"
    } elseif {[llength $bad] > 0} {
        judge macros 0 "[lindex $bad 0] ([llength $bad] faults)"
    } else {
        judge macros 1 "17 macros in R0 or MY inside the core, placement legal"
    }
}

# Supply: the grid check of the placement stage found every shape of both nets connected
set placement [read_lines $layout/9_detail_place.log]
foreach net {VDD VSS} {
    set connected [lsearch -regexp $placement "^\\\[INFO PSM-0040\\\] All shapes on net $net are connected"]
    set faults [lsearch -all -inline -regexp $placement {^\[(WARNING|ERROR) PSM-[0-9]+\]}]
    if {$connected < 0} {
        judge supply/$net 0 "no grid check result in 9_detail_place.log"
    } elseif {[llength $faults] > 0} {
        judge supply/$net 0 [lindex $faults 0]
    } else {
        judge supply/$net 1 "all shapes connected"
    }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
