# ==============================================================================
# spare_check.tcl : spare modules and flops by region and clock branch
# ==============================================================================
#
# openroad -exit -no_init scripts/spare_check.tcl, with CHECK_ODB naming the
# database. Exits with status 1 on any miss.

# Farthest that a logic cell may lie from the centre of its nearest spare
# module, Manhattan (design plan, section 9.6)
set limit_um 22.0

set misses 0
proc miss {message} {
    incr ::misses
    puts "spare_check: FAIL $message"
}
proc give_up {message} {
    puts "spare_check: FAIL $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    give_up "set CHECK_ODB to an existing database"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    give_up "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(CHECK_ODB) holds no design"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Macro columns from west to east, halos included: the context column first,
# then the bitmap block's columns, with a slice channel wherever two of them
# stand apart. The strips begin at the shortest bank column, as in the flow.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set west [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set east [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    if {[dict exists $columns [$box xMin]]} {
        lassign [dict get $columns [$box xMin]] x0 y0 x1 y1
        dict set columns [$box xMin] [list [expr {min($x0, $west)}] [expr {min($y0, [$box yMin])}] \
                                           [expr {max($x1, $east)}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set columns [$box xMin] [list $west [$box yMin] $east [$box yMax]]
    }
}
if {[dict size $columns] < 2} {
    give_up "[dict size $columns] macro columns in $::env(CHECK_ODB), so the regions cannot be found"
}
set columns [lmap x [lsort -integer [dict keys $columns]] {dict get $columns $x}]
lassign [lindex $columns 0] context_west context_south context_east context_north
set bitmap [lrange $columns 1 end]
set bitmap_west  [lindex $bitmap 0 0]
set bitmap_south [tcl::mathfunc::max {*}[lmap column $bitmap {lindex $column 1}]]
set bitmap_north [tcl::mathfunc::min {*}[lmap column $bitmap {lindex $column 3}]]
set channels {}
foreach west [lrange $bitmap 0 end-1] east [lrange $bitmap 1 end] {
    if {[lindex $east 0] > [lindex $west 2]} {
        lappend channels [list [lindex $west 2] [lindex $east 0]]
    }
}

set region_names [list band "north strip" "south strip"]
for {set number 1} {$number <= [llength $channels]} {incr number} {
    lappend region_names "channel $number"
}
lappend region_names "context column" "bitmap block"

proc region_of {x y} {
    if {$x < $::context_west} {
        return band
    }
    if {$y >= $::bitmap_north} {
        return "north strip"
    }
    if {$y < $::bitmap_south} {
        return "south strip"
    }
    set number 0
    foreach channel $::channels {
        incr number
        if {$x >= [lindex $channel 0] && $x < [lindex $channel 1]} {
            return "channel $number"
        }
    }
    if {$x < $::bitmap_west} {
        return "context column"
    }
    return "bitmap block"
}

puts [format "spare_check: band west of %.3f um, bitmap block %.3f to %.3f um high, %d channels%s" \
    [um $context_west] [um $bitmap_south] [um $bitmap_north] [llength $channels] \
    [join [lmap channel $channels {format ", %.3f to %.3f um" [um [lindex $channel 0]] [um [lindex $channel 1]]}] ""]]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Module spares are spare_m<module>_<kind>_<number> with their ties, block
# spare flops spare_flop_<branch>_<number> with theirs, and every other spare_
# cell belongs to the D-SACK revision.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set logic {}
set modules {}
set kinds {}
set by_region {}
set placed 0
set spare_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {![$inst isPlaced]} {
        miss "[$inst getName] is not placed"
        continue
    }
    incr placed
    set name [$inst getName]
    lassign [centre $inst] x y
    if {![string match spare_* $name]} {
        lappend logic [list $x $y $inst]
        continue
    }
    regsub {_ASAP7_75t_\w+$} $master_name {} kind
    if {[regexp {^spare_m(\d+)_} $name -> module]} {
        set owner module
        dict lappend modules $module [list $x $y]
    } elseif {[string match spare_flop_* $name]} {
        set owner flop
    } else {
        set owner dsack
    }
    dict incr kinds "$owner $kind"
    set region [region_of $x $y]
    dict incr by_region "$region $owner [expr {[string match TIE* $kind] ? "tie" : ([string match SDFH* $kind] ? "flop" : "gate")}]"
    if {$owner ne "dsack"} {
        incr spare_total
    }
}
if {$placed == 0 || [llength $logic] == 0} {
    give_up "no placed standard cells in $::env(CHECK_ODB)"
}

# ------------------------------------------------------------------------------
# Spares by kind and region
# ------------------------------------------------------------------------------
puts "spare_check: spares by kind (module, block flop, D-SACK)"
set kind_names [lsort -unique [lmap key [dict keys $kinds] {lindex $key 1}]]
foreach kind $kind_names {
    set counts [lmap owner {module flop dsack} {expr {[dict exists $kinds "$owner $kind"] ? [dict get $kinds "$owner $kind"] : 0}}]
    puts [format "  %-10s %5d %5d %5d" $kind {*}$counts]
}

set cells_in {}
foreach cell $logic {
    dict incr cells_in [region_of [lindex $cell 0] [lindex $cell 1]]
}
set module_regions {}
dict for {module points} $modules {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    dict set modules $module [list $x $y]
    dict incr module_regions [region_of $x $y]
}

proc count {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}
puts [format "spare_check: %-14s %7s %7s %6s %5s %6s %7s" region cells modules gates ties flops D-SACK]
foreach region $region_names {
    set cells [count $cells_in $region]
    set gates [count $by_region "$region module gate"]
    puts [format "spare_check: %-14s %7d %7d %6d %5d %6d %7d" $region $cells [count $module_regions $region] $gates \
        [expr {[count $by_region "$region module tie"] + [count $by_region "$region flop tie"]}] \
        [count $by_region "$region flop flop"] \
        [expr {[count $by_region "$region dsack gate"] + [count $by_region "$region dsack tie"] + [count $by_region "$region dsack flop"]}]]
    if {$cells > 0 && $gates == 0} {
        miss "$region holds $cells logic cells and no spare module"
    }
}

# ------------------------------------------------------------------------------
# Spare flops by clock branch
# ------------------------------------------------------------------------------
# A branch is a clock gate, with the clones that the tree stage made of it
# (named after it with a number), or the flops that a clock port drives
# through buffers only.
proc branch_of {iterm} {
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
            regsub {(gate_cell)_\d+$} [string map {\\ {}} [$driver getName]] {\1} name
            return $name
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        regsub {(gate_cell)_\d+$} [string map {\\ {}} [$inst getName]] {\1} name
        dict set gates $name 1
    }
}

set branches {}
set branch_regions {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set branch [branch_of $clock]
    if {$branch eq ""} {
        miss "flop [$inst getName] has no clock gate or port at the root of its clock"
        continue
    }
    set name [$inst getName]
    set owner [expr {[string match spare_flop_* $name] ? "flop" : ([string match spare_* $name] ? "dsack" : "working")}]
    dict set branches $branch $owner [expr {[dict exists $branches $branch $owner] ? [dict get $branches $branch $owner] + 1 : 1}]
    if {$owner eq "working"} {
        lassign [centre $inst] x y
        dict set branch_regions $branch [region_of $x $y] [expr {[dict exists $branch_regions $branch [region_of $x $y]] ? [dict get $branch_regions $branch [region_of $x $y]] + 1 : 1}]
    }
}

set branch_names [lsort [dict keys $branches]]
puts [format "spare_check: %-52s %5s %6s %7s  %s" branch flops spares D-SACK regions]
set flop_branches 0
foreach branch $branch_names {
    set owners  [dict get $branches $branch]
    set working [count $owners working]
    set spares  [count $owners flop]
    set regions {}
    if {[dict exists $branch_regions $branch]} {
        dict for {region flops} [dict get $branch_regions $branch] {
            lappend regions "$region $flops"
        }
    }
    set regions [join $regions ", "]
    puts [format "spare_check: %-52s %5d %6d %7d  %s" $branch $working $spares [count $owners dsack] $regions]
    if {$working > 0} {
        incr flop_branches
        if {$spares == 0} {
            miss "branch $branch drives $working flops and no spare flop"
        }
    }
}
set idle_gates [llength [lmap gate [dict keys $gates] {expr {[lsearch -exact $branch_names $gate] < 0 ? $gate : [continue]}}]]
puts "spare_check: $flop_branches branches drive flops, $idle_gates clock gates drive none and need no spare flop"
if {$flop_branches == 0} {
    miss "no flop in $::env(CHECK_ODB) has a clock branch"
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
set module_count [dict size $modules]
set spare_flops 0
dict for {branch owners} $branches {
    incr spare_flops [count $owners flop]
}
puts "FIGURE spare_modules $module_count"
puts "FIGURE spare_flops $spare_flops"
puts "FIGURE spare_cells $spare_total"
puts [format "FIGURE spare_cells_pct %.2f" [expr {100.0 * $spare_total / $placed}]]

if {$module_count == 0} {
    miss "no spare module in $::env(CHECK_ODB)"
} else {
    set centres [dict values $modules]
    set module_numbers [dict keys $modules]
    set farthest {-1}
    foreach cell $logic {
        lassign $cell x y inst
        set nearest Inf
        set index 0
        foreach point $centres {
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set closest $index
            }
            incr index
        }
        if {$nearest > [lindex $farthest 0]} {
            set farthest [list $nearest $inst $closest]
        }
    }
    lassign $farthest distance inst closest
    lassign [centre $inst] x y
    lassign [lindex $centres $closest] module_x module_y
    set distance [um $distance]
    puts [format "spare_check: farthest logic cell %s (%s) at (%.2f, %.2f) um in the %s, %.2f um from module m%s at (%.2f, %.2f) um" \
        [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [um $x] [um $y] [region_of $x $y] $distance \
        [lindex $module_numbers $closest] [um $module_x] [um $module_y]]
    puts [format "FIGURE spare_distance_um %.2f" $distance]
    if {$distance > $limit_um} {
        miss [format "logic cell %s lies %.2f um from the nearest spare module, more than %.1f um" \
            [string map {\\ {}} [$inst getName]] $distance $limit_um]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$misses > 0} {
    puts "spare_check: FAIL, $misses misses in $::env(CHECK_ODB)"
    exit 1
}
puts "spare_check: PASS, every region and branch has spares, every logic cell within $limit_um um of a module"
