# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_corners

set reports [file join [file dirname [file dirname $::env(STAGE_OUT)]] reports]
file mkdir $reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
set spef [file rootname $::env(STAGE_OUT)].spef
read_spef -corner ss [file rootname $::env(STAGE_IN)].spef
read_spef -corner ff [file rootname $::env(STAGE_IN)].spef
set ::clock_tree_built 1
read_constraints
eco_slew_target

# A top level loses 4 to 6 ps of hold against the block alone, so the block
# keeps 6 ps. Setup keeps 5 ps against the difference to sign-off's extraction.
# Routing every wire again moved slack by up to 7 ps, so the repair aims above
# these floors.
set hold_floor   6
set setup_floor  5
set hold_margin  10
set setup_margin 15
set setup_before [expr {1e12 * [sta::worst_slack_scene ss max]}]
set hold_before  [expr {1e12 * min([sta::worst_slack_scene ff min], [sta::worst_slack_scene ss min])}]
set mode_before  [check_modes 5_2_route $::env(STAGE_IN) [file rootname $::env(STAGE_IN)].spef]
set hold_before  [expr {min($hold_before, $mode_before)}]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::report [format "before repair: setup %.1f ps at SS, hold %.1f ps, %d slew and capacitance violations" \
    $setup_before $hold_before $electrical_before]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only the cells that repair adds or resizes move, and only the nets whose
# pins change lose their wires. Hold is repaired whenever it is below the
# margin, not the floor, because the limit revision's metal-only change on
# this database cannot add buffers and its wires took 0.2 ps from a base left
# at 6.2 ps.
if {$setup_before < $setup_floor || $hold_before < $hold_margin || $electrical_before > 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before $net [llength [$net getITerms]]
    }

    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5

    # Repair buffers a net by its own wire estimate, which can find nothing
    # wrong with a net that is over a limit on the extraction. It left a 98 um
    # net 0.5 ps over the slew limit after the spare cells went in. The driver
    # of each net still over a limit is sized up within its cell family,
    # smallest first, until the extracted slew meets the target.
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set violators [sta::redirect_string_end]
    set check slew
    foreach line [split $violators \n] {
        if {[regexp {^max (slew|capacitance)} $line -> check]} {
            continue
        }
        if {![regexp {^\s*(\S+/\S+)\s+([-\d.]+)\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name limit]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            continue
        }
        set cell     [get_cells -of_objects $driver]
        set original [get_property $cell ref_name]
        set inst     [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(\w+)$} $original -> family vt]} {
            continue
        }
        set area [get_property [lindex [get_lib_cells -of_objects $cell] 0] area]
        set sizes {}
        foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
            set name [get_name $lib_cell]
            set usable [regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]
            if {[get_property $lib_cell area] <= $area || [lsearch -exact -index 1 $sizes $name] >= 0} {
                set usable 0
            }
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                lappend sizes [list [get_property $lib_cell area] $name $lib_cell]
            }
        }
        set capacitance_before [sta::max_capacitance_violation_count]
        foreach size [lsort -real -index 0 $sizes] {
            replace_cell $cell [lindex $size 2]
            if {$check eq "slew" ? [get_property $pin slew_max] <= $limit
                                 : [sta::max_capacitance_violation_count] < $capacitance_before} {
                break
            }
        }
        utl::report "$pin_name over its $check limit on the extraction: [get_full_name $cell] sized from $original to [get_property $cell ref_name]"
    }
    # Setup is repaired by sizing alone. A new cell needs new wires that the
    # estimate cannot foresee: in attempt A2 a clone of a BUFx12f took 118 ps
    # once routed, where the buffer had taken 64, and setup went from -14.3 to
    # -48.0 ps at 1.0 ns. Buffer removal is left out as well: it rewires the
    # nets around the buffer, and in attempt A4 its slew estimate crashed the
    # resizer (signal 11 in estimateSlewsAfterBufferRemoval).
    if {$setup_before < $setup_floor} {
        repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
    }
    repair_timing -hold -hold_margin $hold_margin -verbose

    set added 0
    set resized 0
    set changed {}
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst]} {
            incr added
            lappend changed $inst
        } elseif {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
            incr resized
            lappend changed $inst
        }
    }
    eco_legalise $changed

    set moved 0
    set touched {}
    foreach inst [$block getInsts] {
        if {[dict exists $before $inst] && [lindex [dict get $before $inst] 1] ne [$inst getLocation]} {
            incr moved
            if {$inst ni $changed} {
                lappend changed $inst
            }
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [$iterm getNet] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] != [llength [$net getITerms]]} {
            dict set touched $net 1
        }
    }
    set crossing [eco_nets_over $changed $touched]
    foreach net [concat $crossing [eco_extra_nets]] {
        dict set touched $net 1
    }

    dict for {net flag} $touched {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Repair also drops the wires of the nets that it edits, so the nets left
    # without wires are the ones that the router draws.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr rerouted
        }
    }
    utl::report [format "ECO: %d cells added, %d resized, %d moved, %d nets to route, %d of them for wires over changed cells" \
        $added $resized $moved $rerouted [llength $crossing]]

    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    set violations [eco_route $reports/eco_drc.rpt "the repair"]
    save_stage

    eco_extract $spef
    read_constraints
    # Repair judges hold on estimates for the nets it touched and tried, which
    # were 11.7 ps optimistic on one scan link in run D3, so the route is
    # held to the floors on its extraction.
    set misses [eco_misses $setup_floor $hold_floor]

    # The base is built to the 1 GHz period, and that grade's misses are its
    # sign-off's to report. The stage fails on a setup miss only where the
    # 850 MHz grade, which every device must meet, misses too.
    set flow_period $::env(CLK_PERIOD_PS)
    set setup_miss [lsearch -inline -glob $misses "setup *"]
    if {$setup_miss ne "" && $flow_period != $::env(BASE_GRADE_PERIOD_PS)} {
        set ::env(CLK_PERIOD_PS) $::env(BASE_GRADE_PERIOD_PS)
        read_constraints
        set misses [eco_misses $setup_floor $hold_floor]
        utl::warn FLW 163 "at $flow_period ps: $setup_miss; the stage is held to $::env(CLK_PERIOD_PS) ps"
        set ::env(CLK_PERIOD_PS) $flow_period
        read_constraints
    }
    if {[llength $misses]} {
        utl::error FLW 162 "misses remain after the repair and its route: [join $misses {, }]"
    }
} else {
    set violations -
    save_stage
    file copy -force [file rootname $::env(STAGE_IN)].spef $spef
    check_modes 5_3_eco $::env(STAGE_OUT) $spef $hold_floor
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -format end

record_stage 5_3_eco - $violations
