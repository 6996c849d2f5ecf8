# ==============================================================================
# check_floorplan.tcl : holds a placed database to the floorplan targets
# ==============================================================================
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_ODB naming the
# database. A derivative part's flow settings give its bank count, die cap and
# the context memories that stand on a bank column. Exits with status 1 on any
# violation.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "check_floorplan: set CHECK_ODB to an existing database"
    exit 2
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL $message"
}
proc pass {message} {
    puts "ok   $message"
}
proc um {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The core is rounded up to whole sites and rows, which lowers the utilisation by
# 0.1 point at most at this size. Wider misses mean that the outline no longer
# follows the synthesised area. The die height is rounded up to a whole 0.27 um
# row, which raises the die ratio by less than 0.27 um over the die width, 0.0025
# at the part's 111 um, so the ratio may lie 0.003 from its target.
set target_utilisation 48.0
set utilisation_margin 0.5
set target_ratio       1.5
set ratio_margin       0.003
set halo               2.0
set channel            {10.0 14.0}
set clock_chains       8

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set bank_count       [setting SACK_BANKS 16]
set context_count    5
set die_limit        [setting SACK_DIE_LIMIT_UM2 22170.0]
set stacked_contexts [setting SACK_CONTEXT_ON_BANKS {}]

# ------------------------------------------------------------------------------
# Outline and utilisation
# ------------------------------------------------------------------------------
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set ratio       [expr {$die_height / $die_width}]
if {abs($ratio - $target_ratio) > $ratio_margin} {
    fail [format "die ratio %.4f, target %.2f, die %.3f x %.3f um" $ratio $target_ratio $die_width $die_height]
} else {
    pass [format "die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" $die_width $die_height $ratio $core_width $core_height]
}

set cell_property  [odb::dbDoubleProperty_find $block sack_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block sack_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
    fail "the database does not record the synthesised area"
} else {
    set synthesised [expr {[$cell_property getValue] + [$macro_property getValue]}]
    set utilisation [expr {100.0 * $synthesised / $core_area}]
    # Where the die cap binds, the core is the largest on the grid at the
    # target die ratio whose die stays within the cap, so the next column of
    # sites, with the core height rounded up to the row for that ratio, would
    # take the die over it.
    set margin_x     [um [expr {[$core xMin] - [$die xMin]}]]
    set margin_y     [um [expr {[$core yMin] - [$die yMin]}]]
    set die_area     [expr {$die_width * $die_height}]
    set wider        [expr {$core_width + 0.054}]
    set wider_height [expr {ceil(($target_ratio * ($wider + 2 * $margin_x) - 2 * $margin_y) / 0.27 - 1e-9) * 0.27}]
    set wider_die    [expr {($wider + 2 * $margin_x) * ($wider_height + 2 * $margin_y)}]
    if {abs($utilisation - $target_utilisation) <= $utilisation_margin} {
        pass [format "utilisation of the synthesised netlist %.2f %%" $utilisation]
    } elseif {$utilisation > $target_utilisation && $die_area <= $die_limit && $wider_die > $die_limit} {
        pass [format "utilisation of the synthesised netlist %.2f %%, outline capped at a die of %.1f um2 (cap %.0f um2)" \
            $utilisation $die_area $die_limit]
    } else {
        fail [format "utilisation of the synthesised netlist %.2f %%, target %.1f %%, die %.1f um2 against a cap of %.0f um2" \
            $utilisation $target_utilisation $die_area $die_limit]
    }
}

# Cells, taps and macros as placed now, for the record
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info placed utilisation with taps, scan and buffers %.2f %%" [expr {100.0 * $placed_area / $core_area}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $bank_count + $context_count} {
    fail "[llength $macros] macros, expected [expr {$bank_count + $context_count}]"
}

set m4_pitch [expr {round(0.048 * $dbu)}]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is [$inst getOrient], not upright with its pins on a long edge"
    }
    # M4 tracks lie 0.012 um above multiples of 0.048 um, and the pins 0.06 um
    # above multiples of 0.144 um from the macro's bottom edge. The pins are on
    # tracks when that edge is on a multiple of 0.048 um, and the top edge, 700
    # pitches higher, is then too.
    if {[$box yMin] % $m4_pitch} {
        fail "$name bottom edge [um [$box yMin]] is off the M4 track grid"
    }
    set halo_box [$inst getHalo]
    if {$halo_box eq "NULL"} {
        fail "$name has no halo"
    } elseif {[$halo_box xMin] != round($halo * $dbu) || [$halo_box yMin] != round($halo * $dbu) || [$halo_box xMax] != round($halo * $dbu) || [$halo_box yMax] != round($halo * $dbu)} {
        fail "$name halo is not $halo um on every side"
    }
}

# Overlaps between macros, and the side each one's pins face
set pin_side {}
foreach inst $macros {
    dict set pin_side $inst [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Context memories face west with no macro in front, or east where they stand
# on a bank column; each bitmap bank faces another bank across a channel of
# about 12 um, pin edge to pin edge.
set contexts 0
set banks 0
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    set side [dict get $pin_side $inst]
    set facing ""
    set gap 1e9
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && [um $distance] < $gap} {
            set gap [um $distance]
            set facing $other
        }
    }
    if {[regexp -nocase {context|ctx} $name]} {
        incr contexts
        regexp {[0-9]+} $name index
        set wanted [expr {$index in $stacked_contexts ? "east" : "west"}]
        if {$side ne $wanted || $facing ne ""} {
            fail "context memory $name does not face $wanted with its pins, or a macro stands in front of them"
        }
    } elseif {[regexp -nocase {bank} $name]} {
        incr banks
        if {$facing eq "" || [dict get $pin_side $facing] eq $side || $gap < [lindex $channel 0] || $gap > [lindex $channel 1]} {
            fail "bank $name does not face another bank's pins across a channel"
        }
    } else {
        fail "macro $name is neither a context memory nor a bitmap bank"
    }
}
if {$contexts == $context_count && $banks == $bank_count} {
    if {[llength $stacked_contexts]} {
        pass "$contexts context memories face the band or the first channel, $banks banks face each other in pairs of columns"
    } else {
        pass "$contexts context memories face west, $banks banks face each other in pairs of columns"
    }
} else {
    fail "$contexts context memories and $banks banks, expected $context_count and $bank_count"
}

# Keep-outs: no cell inside a halo
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set extra [expr {round($halo * $dbu)}]
    lappend halo_boxes [list [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $halo_boxes {
        lassign $keep_out x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            incr intruders
            break
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside macro halos"
} else {
    pass "no cell inside a $halo um macro halo"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc expected_side {name} {
    if {[regexp {^(rng_|ack_|clk$|rst_n$)} $name]} {
        return west
    }
    if {[regexp {^reg_} $name]} {
        return north
    }
    if {[regexp {^(scan_|test_mode$)} $name]} {
        return south
    }
    return ""
}

set west_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pin $name has no shape"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M9"} {
                    fail "supply pin $name has a shape on $layer"
                }
                continue
            }
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } else {
                set side inside
            }
            set wanted [expected_side $name]
            set wanted_layer [expr {$side in {west east} ? "M4" : "M5"}]
            if {$wanted eq ""} {
                fail "pin $name belongs to no interface side"
            } elseif {$side ne $wanted || $layer ne $wanted_layer} {
                fail "pin $name is on the $side edge on $layer, expected $wanted on $wanted_layer"
            }
            if {$side eq "west" && [regexp {^(rng_|ack_)} $name]} {
                lappend west_order [list $name [expr {[$box yMin] + [$box yMax]}]]
            }
        }
    }
}

# Range and ACK pins run north to south in interface order
proc interface_rank {name} {
    set groups {rng_valid rng_data rng_ready ack_valid ack_data ack_ready}
    regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} $name -> base bit
    return [expr {[lsearch $groups $base] * 1000 + ($bit eq "" ? 0 : $bit)}]
}
set by_rank [lsort -integer -index 1 [lmap entry $west_order {list [lindex $entry 1] [interface_rank [lindex $entry 0]]}]]
set previous ""
set disordered 0
foreach entry $by_rank {
    if {$previous ne "" && [lindex $entry 0] >= $previous} {
        incr disordered
    }
    set previous [lindex $entry 0]
}
if {[llength $west_order] != 388 || $disordered} {
    fail "[llength $west_order] range and ACK pins, $disordered out of interface order"
} else {
    pass "388 range and ACK pins on the west edge in interface order"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set signal_low  [$block getMinRoutingLayer]
set signal_high [$block getMaxRoutingLayer]
set low_name  [[$tech findRoutingLayer $signal_low] getName]
set high_name [[$tech findRoutingLayer $signal_high] getName]
if {$low_name ne "M2" || $high_name ne "M7"} {
    fail "signal routing layers are $low_name to $high_name, expected M2 to M7"
} else {
    pass "signal routing layers M2 to M7"
}
set power_only {M8 M9 Pad}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] in $power_only} {
                fail "signal net [$net getName] has wiring on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $power_only} {
                fail "signal net [$net getName] has special wiring on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    set layers {}
    if {$found ne "NULL"} {
        foreach swire [$found getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL"} {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "supply $net has no wiring on $layer"
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_port {object} {
    return [string match *dbBTerm* $object]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port at the root of a clock pin
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Loads of a net, through buffers only
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# Source of a net, through buffers only
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return NULL
        }
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        dict set flops [$inst getName] [clock_port [$inst findITerm CLK]]
    } elseif {[regexp {^DFFHQN} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^DFF} $master] && ![regexp {ASR} $master]} {
        lappend plain [$inst getName]
    }
}

if {[dict size $flops] == 0} {
    puts "info no scan flops yet, chains not checked"
} else {
    if {[llength $plain] > 0} {
        fail "[llength $plain] flops without an asynchronous reset are outside the chains, such as [lindex $plain 0]"
    }
    set seen {}
    set lengths {}
    set test_mode [[$block findBTerm test_mode] getNet]
    for {set chain 0} {$chain <= $clock_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fail "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set members {}
        set end ""
        while {$net ne "NULL"} {
            set next NULL
            foreach load [loads_of $net] {
                if {[is_port $load]} {
                    continue
                }
                set inst [$load getInst]
                set pin  [[$load getMTerm] getName]
                if {$pin eq "SI" && [dict exists $flops [$inst getName]]} {
                    set next $inst
                } elseif {[regexp {^AND2} [[$inst getMaster] getName]]} {
                    foreach out_load [loads_of [[$inst findITerm Y] getNet]] {
                        if {[is_port $out_load] && [$out_load getName] eq "scan_out\[$chain\]"} {
                            set end $load
                        }
                    }
                }
            }
            if {$next eq "NULL"} {
                break
            }
            set name [$next getName]
            if {[dict exists $seen $name]} {
                fail "flop $name is in two chains, or a chain loops"
                break
            }
            dict set seen $name $chain
            lappend members $name
            set net [[$next findITerm QN] getNet]
        }
        set clocks [lsort -unique [lmap name $members {dict get $flops $name}]]
        set wanted [expr {$chain < $clock_chains ? "clk" : "reg_clk"}]
        if {[llength $members] == 0 || $clocks ne [list $wanted]} {
            fail "chain $chain holds [llength $members] flops on '$clocks', expected flops on $wanted"
        }
        if {$end eq ""} {
            fail "chain $chain does not end in a gate to scan_out\[$chain\]"
        } else {
            set gate [$end getInst]
            set other [expr {[[$end getMTerm] getName] eq "A" ? "B" : "A"}]
            set enable [source_of [[$gate findITerm $other] getNet]]
            if {$enable eq "NULL" || ![is_port $enable] || [$enable getName] ne "test_mode"} {
                fail "chain $chain is not gated by test_mode onto scan_out\[$chain\]"
            }
        }
        # A chain must not end on a synchroniser's first stage, which takes a
        # flop of the other clock and feeds a flop of its own.
        if {[llength $members] > 0} {
            set last_name [lindex $members end]
            set last [$block findInst $last_name]
            set from [source_of [[$last findITerm D] getNet]]
            while {$from ne "NULL" && ![is_port $from] && [is_repeater [$from getInst]]} {
                set from [source_of [[[$from getInst] findITerm A] getNet]]
            }
            set foreign [expr {$from ne "NULL" && ![is_port $from] && [dict exists $flops [[$from getInst] getName]]
                && [dict get $flops [[$from getInst] getName]] ne [dict get $flops $last_name]}]
            set own 0
            foreach load [loads_of [[$last findITerm QN] getNet]] {
                while {![is_port $load] && [is_repeater [$load getInst]] && [[$load getMTerm] getName] eq "A"} {
                    set out [[$load getInst] findITerm Y]
                    set load [lindex [loads_of [$out getNet]] 0]
                    if {$load eq ""} {
                        break
                    }
                }
                if {$load ne "" && ![is_port $load] && [[$load getMTerm] getName] eq "D"
                    && [dict exists $flops [[$load getInst] getName]] && [dict get $flops [[$load getInst] getName]] eq [dict get $flops $last_name]} {
                    set own 1
                }
            }
            if {$foreign && $own} {
                fail "chain $chain ends on synchroniser stage $last_name"
            }
        }
        lappend lengths [llength $members]
    }
    set unchained [expr {[dict size $flops] - [dict size $seen]}]
    if {$unchained > 0} {
        fail "$unchained scan flops are in no chain"
    }
    set clock_lengths [lrange $lengths 0 [expr {$clock_chains - 1}]]
    if {[llength $clock_lengths] == $clock_chains
        && [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
        fail "clk chains are unbalanced: $clock_lengths"
    }
    pass "chains of $lengths flops, [dict size $flops] scan flops"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures failures in $::env(CHECK_ODB)"
    exit 1
}
puts "check_floorplan: all targets met in $::env(CHECK_ODB)"
