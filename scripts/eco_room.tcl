# ==============================================================================
# eco_room.tcl : room and spares for the D-SACK revision
# ==============================================================================
#
# openroad -exit -no_init scripts/eco_room.tcl, with ROOM_ODB naming the
# database. Prints a report and judges nothing.

read_db $::env(ROOM_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Anchors and window
# ------------------------------------------------------------------------------
set anchors {}
foreach inst [$block getInsts] {
    if {[regexp {^pipeline\.((rb|ag)_ack\\?\[\d+\\?\]|ag_forward)\$} [$inst getName]]} {
        lappend anchors $inst
    }
}
set xs [lmap inst $anchors {lindex [$inst getLocation] 0}]
set ys [lmap inst $anchors {lindex [$inst getLocation] 1}]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set half [expr {10.0 * $dbu}]
set window [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                 [expr {$centre_x + $half}] [expr {$centre_y + $half}]]

proc overlap {box window} {
    lassign $window wx0 wy0 wx1 wy1
    set x0 [expr {max([$box xMin], $wx0)}]
    set y0 [expr {max([$box yMin], $wy0)}]
    set x1 [expr {min([$box xMax], $wx1)}]
    set y1 [expr {min([$box yMax], $wy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        return 0.0
    }
    return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# ------------------------------------------------------------------------------
# Areas in the window
# ------------------------------------------------------------------------------
# Fill and decap cells give way to new cells, so they count as free.
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $window]}]
}
set used 0.0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # The revision's own spares, not the modules and flops over the whole block
    if {[string match spare_* [$inst getName]] && ![regexp {^spare_(m\d+|flop)_} [$inst getName]]} {
        lappend spares $inst
    }
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [overlap [$inst getBBox] $window]}]
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "window      20 x 20 um at (%.1f, %.1f) um" [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
puts [format "row area    %7.1f um2" [expr {$row_area / $um2}]]
puts [format "cell area   %7.1f um2 (%.1f %%)" [expr {$used / $um2}] [expr {100.0 * $used / max($row_area, 1.0)}]]
puts [format "free area   %7.1f um2" [expr {($row_area - $used) / $um2}]]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
set kinds {}
set far 0.0
set clock_nets {}
set unchained 0
foreach spare $spares {
    dict incr kinds [[$spare getMaster] getName]
    lassign [$spare getLocation] x y
    set far [expr {max($far, hypot($x - $centre_x, $y - $centre_y) / $dbu)}]
    set clock [$spare findITerm CLK]
    if {$clock ne "NULL"} {
        set net [$clock getNet]
        dict set clock_nets [$net getName] [llength [$net getITerms]]
        if {[[$spare findITerm SI] getNet] eq "NULL"} {
            incr unchained
        }
    }
}
puts "spares      [llength $spares], farthest [format %.1f $far] um from the window's centre"
dict for {kind count} $kinds {
    puts [format "  %-24s %3d" $kind $count]
}
dict for {net count} $clock_nets {
    puts "spare flops' clock net $net: $count pins"
}
puts "spare flops outside a chain: $unchained"
