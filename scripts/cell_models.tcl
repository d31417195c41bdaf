# Simulation models of the kit cells that a netlist uses, under the names of its threshold flavours

lassign $argv netlist model_dir output

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Masters in use
set used {}
foreach line [split [read_file $netlist] \n] {
    if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)\s} $line -> base flavour]} {
        dict set used ${base}_$flavour [list $base $flavour]
    }
}
if {[dict size $used] == 0} {
    puts "FAIL cell models: no kit cell found in $netlist"
    exit 1
}

# The kit gives RVT models only, each under the name BASE_ASAP7_75t_R
set modules {}
set primitives {}
foreach path [lsort [glob -directory $model_dir *.v]] {
    set text [read_file $path]
    foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        if {[regexp {(?:^|\n)(module ([A-Za-z0-9]+)_ASAP7_75t_R\M.*)$} $chunk -> body base] && ![dict exists $modules $base]} {
            dict set modules $base "${body}endmodule"
        }
    }
    foreach chunk [lrange [split [string map {endprimitive \x01} $text] \x01] 0 end-1] {
        if {[regexp {(?:^|\n)(primitive (\w+).*)$} $chunk -> body name] && ![dict exists $primitives $name]} {
            dict set primitives $name "${body}endprimitive"
        }
    }
}

set file [open $output w]
dict for {name body} $primitives {
    puts $file $body\n
}
set missing {}
dict for {cell parts} $used {
    lassign $parts base flavour
    if {![dict exists $modules $base]} {
        lappend missing $cell
        continue
    }
    puts $file [regsub "module ${base}_ASAP7_75t_R" [dict get $modules $base] "module ${base}_ASAP7_75t_$flavour"]\n
}
close $file

if {[llength $missing] > 0} {
    puts "FAIL cell models: no model for [join $missing {, }]"
    exit 1
}
puts "cell models: [dict size $used] cells, [dict size $primitives] primitives"
