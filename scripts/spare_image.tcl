# ==============================================================================
# spare_image.tcl : picture of the base's cells, and its spare cells
# ==============================================================================
# Writes the final database's cells and macros without wiring, supply grid or
# fill at 0.1 um a pixel over the die, and the boxes of the spare cells by
# kind, which spare_image.sh draws over it.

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

# Spare kinds by name
# The block's modules and flops are named by spares.tcl and the D-SACK spares
# by scan.tcl. Each kind takes its own tie cells along.
set counts {module 0 flop 0 dsack 0}
set stream [open $::env(BOXES) w]
puts $stream "die $die_x $die_y"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_m\d+_} $name]} {
        set kind module
    } elseif {[string match spare_flop_* $name]} {
        set kind flop
    } elseif {[string match spare_* $name]} {
        set kind dsack
    } else {
        continue
    }
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    dict incr counts $kind
}
close $stream
utl::report "wrote $::env(IMAGE) and spare cell boxes: [dict get $counts module] in modules,\
    [dict get $counts flop] of spare flops, [dict get $counts dsack] of D-SACK spares"
