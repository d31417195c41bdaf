# DEF with a tap and an inverter turned into masters that have no Liberty view
lassign $argv source folder

set plain {^[A-Za-z0-9_]+$}
set faults {TAPCELL DECAPx1 INVx1 INVx1p5}
set invented ""

set input [open $source]
set output [open $folder/leakage_bad.def w]
set in_components 0
set expected {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s} $line]} {
        set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^(\s*-\s+)(\S+)(\s+)([A-Za-z0-9]+)(_ASAP7_75t_\S+)(.*)$} $line -> dash name space cell suffix tail]
              && [dict exists $faults $cell] && [regexp $plain $name]} {
        set master [dict get $faults $cell]$suffix
        set line "$dash$name$space$master$tail"
        lappend expected $name
        set faults [dict remove $faults $cell]
        if {$cell eq "INVx1"} {
            set invented $master
        }
    }
    puts $output $line
}
close $input
close $output

if {[dict size $faults] > 0} {
    puts "FAIL case: no instance of [dict keys $faults] in $source"
    exit 1
}
set file [open $folder/expected w]
puts $file [join $expected \n]
close $file

# Inverter footprint with its four pins, for the invented master
set lef [open $folder/extra.lef w]
puts $lef [string map [list INVENTED $invented] {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO INVENTED
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN INVENTED 0 0 ;
  SIZE 0.162 BY 0.27 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.045 0.054 0.063 0.216 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.099 0.054 0.117 0.216 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M1 ;
        RECT 0 0.261 0.162 0.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER M1 ;
        RECT 0 -0.009 0.162 0.009 ;
    END
  END VSS
END INVENTED

END LIBRARY}]
close $lef
puts "faults: [join $expected {, }]"
