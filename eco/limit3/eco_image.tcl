# ==============================================================================
# eco_image.tcl : picture of the limit revision's cells, spares and wires
# ==============================================================================
# Writes the final database's cells and macros without wiring, supply grid or
# fill at 0.1 um a pixel over the die, and the boxes of the spares that the
# change uses and the wire segments of the nets it changed, from the stage's
# .touched list, which eco_image.sh draws over it.

source [file join $::env(SACK_ROOT) flow scripts load.tcl]
load_stage 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}
save_image -area [list 0 0 $die_x $die_y] -resolution 0.1 {*}$hidden $::env(IMAGE)

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

# Spares and nets of the change
set touched [file rootname $::env(STAGE_IN)].touched
if {![file exists $touched]} {
    utl::error FLW 230 "no list $touched of the spares and nets that the change touched"
}
set spares {}
set nets {}
set stream [open $touched]
while {[gets $stream line] >= 0} {
    if {[regexp {^spare (\S+) (\S+)$} $line -> gate name]} {
        lappend spares $name
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
        lappend nets $name
    } else {
        utl::error FLW 231 "unparsed line in $touched: $line"
    }
}
close $stream

set stream [open $::env(BOXES) w]
puts $stream "die $die_x $die_y"
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 232 "spare $name of $touched is not in the database"
    }
    puts $stream [format "cell %.3f %.3f %.3f %.3f" {*}[microns [$inst getBBox]]]
}

# Wire segments
# Vias are left out, and so are nets without a wire, such as a tie net that
# lost its last load.
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set wired 0
set segments 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 233 "net $name of $touched is not in the database"
    }
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                puts $stream [format "wire %.3f %.3f %.3f %.3f" {*}[microns $box]]
                incr segments
            }
        }
    }
    incr wired
}
close $stream
utl::report "wrote $::env(IMAGE), [llength $spares] spare boxes and $segments wire segments of $wired of [llength $nets] nets"
