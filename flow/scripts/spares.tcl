# ==============================================================================
# spares.tcl : spare modules and flops over the whole block
# ==============================================================================
# Sourced by scan.tcl after the D-SACK spares. Uses its block, db, vt, scan_en,
# tie_master, row_height, spare_holds and tie_nets, and leaves legalisation to
# the detailed placement stage.

set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Modules are laid out so that no point of a region lies farther than this
# from a module's grid point. The check allows 22 um, and the other 2 um are
# for legalisation and for the module's own spread.
set module_radius [expr {20 * $dbu}]
set flops_per_spare 100
set share_floor     8

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Macro columns from west to east, halos included. The westmost holds the
# context memories, and the others make up the bitmap block.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set left  [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set right [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
    dict lappend columns [$box xMin] [list [expr {[$box xMin] - $left}] [$box yMin] [expr {[$box xMax] + $right}] [$box yMax]]
}
if {[dict size $columns] < 2} {
    utl::error FLW 128 "found [dict size $columns] macro columns, expected the context column and the bitmap block"
}
set edges {}
foreach x [lsort -integer [dict keys $columns]] {
    set boxes [dict get $columns $x]
    lappend edges [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
                        [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
                        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}
set context_west [lindex $edges 0 0]
set bitmap       [lrange $edges 1 end]
set bitmap_south [tcl::mathfunc::max {*}[lmap column $bitmap {lindex $column 1}]]
set bitmap_north [tcl::mathfunc::min {*}[lmap column $bitmap {lindex $column 3}]]

# Outer bounds of each region, with the strips running the whole width east
# of the band, over the ends of the context column too. The strips begin at
# the shortest bank column, so a strip also holds the area beside a context
# memory that stands on top of a bank column.
set bounds [list \
    band          [list [$core xMin] [$core yMin] $context_west [$core yMax]] \
    "north strip" [list $context_west $bitmap_north [$core xMax] [$core yMax]] \
    "south strip" [list $context_west [$core yMin] [$core xMax] $bitmap_south]]
set channel 0
foreach west [lrange $bitmap 0 end-1] east [lrange $bitmap 1 end] {
    if {[lindex $east 0] > [lindex $west 2]} {
        lappend bounds "channel [incr channel]" [list [lindex $west 2] $bitmap_south [lindex $east 0] $bitmap_north]
    }
}

# Each region is the box of the row segments inside its bounds, so that
# halos and macro ends within the bounds do not count.
set regions {}
dict for {name box} $bounds {
    lassign $box bx0 by0 bx1 by1
    set found {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
        set x0 [expr {max([$row_box xMin], $bx0)}]
        set x1 [expr {min([$row_box xMax], $bx1)}]
        if {$y < $by0 || $y >= $by1 || $x1 <= $x0} {
            continue
        }
        if {$found eq ""} {
            set found [list $x0 [$row_box yMin] $x1 [$row_box yMax]]
        } else {
            lassign $found fx0 fy0 fx1 fy1
            set found [list [expr {min($fx0, $x0)}] [expr {min($fy0, [$row_box yMin])}] \
                            [expr {max($fx1, $x1)}] [expr {max($fy1, [$row_box yMax])}]]
        }
    }
    if {$found ne ""} {
        dict set regions $name $found
    }
}

proc region_of {x y} {
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return other
}

# ------------------------------------------------------------------------------
# Module grid
# ------------------------------------------------------------------------------
# A region is cut into equal boxes with a module at the centre of each. Any
# point of a box lies within half its width plus half its height of the
# centre, Manhattan, so that sum must stay within the radius. The cut with
# the fewest boxes is taken, and of those the one with the smallest reach.
proc grid_points {box radius} {
    lassign $box x0 y0 x1 y1
    set width  [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    set best {}
    for {set across 1} {$across <= ceil(2 * $width / $radius)} {incr across} {
        set pitch_x [expr {$width / $across}]
        set room [expr {2 * $radius - $pitch_x}]
        if {$room <= 0} {
            continue
        }
        set down  [expr {max(1, int(ceil($height / $room)))}]
        set reach [expr {($pitch_x + $height / $down) / 2}]
        set count [expr {$across * $down}]
        if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $reach < [lindex $best 3])} {
            set best [list $count $across $down $reach]
        }
    }
    lassign $best count across down
    set points {}
    for {set i 0} {$i < $across} {incr i} {
        for {set j 0} {$j < $down} {incr j} {
            lappend points [list [expr {round($x0 + ($i + 0.5) * $width / $across)}] \
                                 [expr {round($y0 + ($j + 0.5) * $height / $down)}]]
        }
    }
    return [list $points [expr {$width / $across}] [expr {$height / $down}]]
}

# Nearest site to a point, at the foot of the nearest row
proc site_near {x y} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set distance [expr {$dx + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $site)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    return [list $x [$box yMin]]
}

set module_points {}
dict for {name box} $regions {
    lassign [grid_points $box $module_radius] points pitch_x pitch_y
    foreach point $points {
        lappend module_points [site_near {*}$point]
    }
    utl::report [format "%-12s %6.1f x %5.1f um, %2d modules at a pitch of %4.1f x %4.1f um" $name \
        [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}] \
        [llength $points] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
}

# Placed cells that no module reaches, such as cells beside a region's edge
# when a grid point had to move off a halo, each get a module of their own.
# Global placement ran without the halos, so a cell that lies in one is taken
# at the nearest point of a region, where legalisation will put it.
proc into_regions {x y} {
    set best ""
    dict for {name box} $::regions {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend logic [list {*}[into_regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
}
set reach {}
foreach cell $logic {
    lassign $cell x y
    set nearest Inf
    foreach point $module_points {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    lappend reach $nearest
}
set extra 0
while 1 {
    set worst [tcl::mathfunc::max {*}$reach]
    if {$worst <= $module_radius} {
        break
    }
    set cell [lindex $logic [lsearch -exact $reach $worst]]
    lassign $cell x y name
    set point [site_near $x $y]
    lappend module_points $point
    utl::report [format "extra module at (%.1f, %.1f) um for %s, %.1f um from the grid" \
        [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] $name [expr {$worst / double($dbu)}]]
    set reach [lmap cell $logic distance $reach {
        expr {min($distance, abs([lindex $cell 0] - [lindex $point 0]) + abs([lindex $cell 1] - [lindex $point 1]))}
    }]
    incr extra
}

# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------
# NAND2, NOR2, AOI22, OAI22 and XNOR2 at the sizes that synthesis uses, two
# inverters, AO22x1 that with an inverter on the select makes a 2-to-1
# multiplexer (ASAP7 has none), and two buffers. Every input is tied low, with
# one tie cell for every 16 inputs. Each module fills two rows about its site.
set module_kinds {
    NAND2x1 2
    NOR2x1  2
    AOI22x1 1
    OAI22x1 1
    XNOR2x1 1
    AO22x1  1
    INVx1   2
    BUFx2   1
    BUFx4   1
}
set module_cells {}
set module_inputs 0
dict for {kind count} $module_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        utl::error FLW 129 "no cell ${kind}_ASAP7_75t_$vt for the spare modules"
    }
    for {set number 0} {$number < $count} {incr number} {
        lappend module_cells [list $kind $number $master]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr module_inputs
            }
        }
    }
}
set module_ties [expr {($module_inputs + 15) / 16}]

set module 0
set module_regions {}
foreach point $module_points {
    lassign $point x y
    set prefix [format spare_m%02d $module]
    dict lappend module_regions [region_of $x $y] $prefix

    set insts {}
    set lows {}
    for {set number 0} {$number < $module_ties} {incr number} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$number]
        set net [odb::dbNet_create $block ${prefix}_low_$number]
        [$tie findITerm L] connect $net
        lappend insts $tie
        lappend lows $net
        lappend spare_holds $tie
        lappend tie_nets $net
    }
    set load 0
    foreach entry $module_cells {
        lassign $entry kind number master
        set spare [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            $iterm connect [lindex $lows [expr {$load / 16}]]
            incr load
        }
        lappend insts $spare
        lappend spare_holds $spare
    }

    # Half the cells in the row of the site, half in the row above or below
    set upper [site_near $x [expr {$y + $row_height}]]
    if {[lindex $upper 1] == $y} {
        set upper [site_near $x [expr {$y - $row_height}]]
    }
    set half [expr {([llength $insts] + 1) / 2}]
    foreach group [list [lrange $insts 0 [expr {$half - 1}]] [lrange $insts $half end]] row_y [list $y [lindex $upper 1]] {
        set width [tcl::mathop::+ {*}[lmap inst $group {[$inst getMaster] getWidth}]]
        set cursor [expr {$x - $width / 2}]
        foreach inst $group {
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            incr cursor [[$inst getMaster] getWidth]
        }
    }
    incr module
}
dict for {name prefixes} $module_regions {
    utl::report [format "%-12s %2d modules" $name [llength $prefixes]]
}
utl::report "$module spare modules of [llength $module_cells] gates and $module_ties ties, $extra of them outside the grid"

# ------------------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------------------
# Every clock gate that drives flops, and each clock port's own flops, make a
# branch. In every region where a branch has at least 8 flops, it gets one
# spare scan flop for each 100 of them or part of it. Each spare sits beside
# the flop nearest the centre of an equal share of those flops along their
# longer side, on that flop's clock net, so that the tree puts it on the same
# leaf. Fewer flops are stragglers of a group across a region's edge. The
# spares are not dont_touch, since the tree builder stops at a dont_touch sink
# (ODB-0370).
proc clock_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set branches {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set branch [clock_branch $clock]
    if {$branch eq ""} {
        utl::error FLW 130 "flop [$inst getName] has no clock gate or port at the root of its clock"
    }
    lassign [$inst getLocation] x y
    dict lappend branches $branch [list $x $y $inst]
}

set flop_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
set flop_width  [$flop_master getWidth]
set spare_flops 0
dict for {branch members} $branches {
    regsub {(_gate)?\.gate_cell$} [string map {\\ {}} $branch] {} label
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $label _] _]

    set shares {}
    foreach member $members {
        dict lappend shares [region_of {*}[into_regions {*}[lrange $member 0 1]]] $member
    }
    set kept [dict filter $shares script {region share} {expr {[llength $share] >= $share_floor}}]
    if {[dict size $kept] == 0} {
        set largest [lindex [lsort -integer -decreasing -index 1 [lmap {region share} $shares {list $region [llength $share]}]] 0 0]
        set kept [dict create $largest [dict get $shares $largest]]
    }

    set number 0
    set placed {}
    dict for {region share} $kept {
        set count [expr {([llength $share] + $flops_per_spare - 1) / $flops_per_spare}]
        set xs [lmap member $share {lindex $member 0}]
        set ys [lmap member $share {lindex $member 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set share [lsort -integer -index $axis $share]
        for {set part 0} {$part < $count} {incr part} {
            set group [lrange $share [expr {$part * [llength $share] / $count}] [expr {($part + 1) * [llength $share] / $count - 1}]]
            set centre_x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double([llength $group])}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group])}]
            set anchor ""
            foreach member $group {
                set distance [expr {abs([lindex $member 0] - $centre_x) + abs([lindex $member 1] - $centre_y)}]
                if {$anchor eq "" || $distance < [lindex $anchor 0]} {
                    set anchor [list $distance [lindex $member 2]]
                }
            }
            set anchor [lindex $anchor 1]
            lassign [$anchor getLocation] x y
            set name spare_flop_${label}_$number

            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set net [odb::dbNet_create $block ${name}_low]
            [$tie findITerm L] connect $net
            $tie setLocation [expr {$x + $flop_width}] [expr {$y + $row_height}]
            $tie setPlacementStatus PLACED
            lappend spare_holds $tie
            lappend tie_nets $net

            set spare [odb::dbInst_create $block $flop_master $name]
            [$spare findITerm CLK] connect [[$anchor findITerm CLK] getNet]
            [$spare findITerm SE] connect $scan_en
            [$spare findITerm D] connect $net
            $spare setLocation $x [expr {$y + $row_height}]
            $spare setPlacementStatus PLACED
            incr number
            incr spare_flops
        }
        lappend placed "$region $count"
    }
    utl::report [format "branch %-52s %4d flops, spare flops: %s" [string map {\\ {}} $branch] [llength $members] [join $placed ", "]]
}
utl::report "$spare_flops spare flops on [dict size $branches] clock branches"
