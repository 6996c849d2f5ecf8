# ==============================================================================
# eco_image.tcl : picture of the D-SACK revision's cells, and the ECO's cells
# ==============================================================================
# Writes the final database's cells and macros without wiring, supply grid or
# fill at 0.1 um a pixel over the die, and the boxes of the cells that the ECO
# added and of the five new registers, which eco_image.sh draws over it.

source [file join $::env(SACK_ROOT) flow scripts load.tcl]
load_stage 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution 0.1 {*}$hidden $::env(IMAGE)

set new_registers {control.dsack_enable pipeline.ag_dsack pipeline.fm_dsack ack_output.ack_data[7] ack_output.skid_data[7]}
set count 0
set stream [open $::env(BOXES) w]
puts $stream "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    if {[string match dsack_* $name] || $name in $new_registers} {
        set box [$inst getBBox]
        puts $stream [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr count
    }
}
close $stream
utl::report "wrote $::env(IMAGE) and $count cell boxes"
