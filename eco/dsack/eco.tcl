# ==============================================================================
# eco.tcl : D-SACK revision on the base revision's final database
# ==============================================================================

source [file join $::env(SACK_ROOT) flow scripts route_common.tcl]
load_corners
package require json

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports [file join [file dirname [file dirname $::env(STAGE_OUT)]] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Base state
# ------------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set dont_touch_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
set dont_touch_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]

# The router follows changes to the netlist from here on.
global_route -start_incremental
remove_fillers

# Registers by their RTL name, without the escapes and the type suffix
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 180 "no register $name in the base netlist"
    }
    return [dict get $::registers $name]
}

# Every net whose pins change is routed again.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched $net 1
    }
}

set added {}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 181 "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $inst
    return $inst
}

proc connect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# ------------------------------------------------------------------------------
# New flip-flops on the spare flops
# ------------------------------------------------------------------------------
# Each new register takes a spare scan flop on the clock of a base register
# that it sits beside, keeping the spare's leaf and chain place. Clocks are
# compared at their gate's enable, since the tree may hang the two on
# different clones of one gate.
proc clock_key {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [[[$driver findITerm ENA] getNet] getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_SDFH* [$inst getName]]} {
        lappend spares $inst
    }
}

set new_registers {
    control.dsack_enable   control.enable            {control.enable control.dsack_enable}
    pipeline.ag_dsack      pipeline.ag_new_valid     {ag_new_valid ag_dsack}
    pipeline.fm_dsack      pipeline.fm_new_valid     {fm_new_valid fm_dsack}
    ack_output.ack_data[7] ack_output.ack_data[6]    {{data\[6\]} {data\[7\]}}
    ack_output.skid_data[7] ack_output.skid_data[6]  {{data\[6\]} {data\[7\]}}
}
set renamed {}
foreach {name reference names} $new_registers {
    set key [clock_key [register $reference]]
    set spare ""
    foreach candidate $spares {
        if {[clock_key $candidate] eq $key} {
            set spare $candidate
            break
        }
    }
    if {$spare eq ""} {
        utl::error FLW 182 "no spare flop on the clock of $reference"
    }
    set spares [lsearch -all -inline -not -exact $spares $spare]
    set old_name [$spare getName]
    set new_name [string map $names [[register $reference] getName]]
    $spare rename $new_name
    dict set renamed $old_name $new_name
    dict set registers $name $spare
    set tie_net [[$spare findITerm D] getNet]
    $tie_net setDoNotTouch 0
    touch $tie_net
    [$spare findITerm D] disconnect
    utl::report "$name on $old_name, clock $key"
}

# ------------------------------------------------------------------------------
# Enable register
# ------------------------------------------------------------------------------
# The enable bit loads like CONTROL.ENABLE from the next write data bit. The
# part of ENABLE's D cone that depends on its own output or on write data bit
# 0 is copied with those two inputs replaced.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set clones 0
proc clone_cone {net substitutes} {
    if {[dict exists $substitutes $net]} {
        return [dict get $substitutes $net]
    }
    if {[dict exists $::cone_memo $net]} {
        return [dict get $::cone_memo $net]
    }
    set result $net
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            set inputs {}
            set changed 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set copy [clone_cone [$iterm getNet] $substitutes]
                    lappend inputs [[$iterm getMTerm] getName] $copy
                    if {$copy ne [$iterm getNet]} {
                        set changed 1
                    }
                }
            }
            if {$changed} {
                set name dsack_clone_[incr ::clones]
                set clone [new_inst [$master getName] $name]
                foreach {pin copy} $inputs {
                    [$clone findITerm $pin] connect $copy
                    touch $copy
                }
                set result [odb::dbNet_create $::block ${name}_net]
                [$clone findITerm [[$driver getMTerm] getName]] connect $result
                $clone setLocation {*}[$inst getLocation]
            }
        }
    }
    dict set ::cone_memo $net $result
    return $result
}

set cone_memo {}
set enable_d [[[register control.enable] findITerm D] getNet]
set substitutes [dict create \
    [[[register control.enable] findITerm QN] getNet] [[[register control.dsack_enable] findITerm QN] getNet] \
    [[[register reg_port.write_data[0]] findITerm QN] getNet] [[[register reg_port.write_data[1]] findITerm QN] getNet]]
set dsack_enable_d [clone_cone $enable_d $substitutes]
if {$dsack_enable_d eq $enable_d} {
    utl::error FLW 183 "CONTROL.ENABLE's D cone does not depend on its own output or write data bit 0"
}
connect [[register control.dsack_enable] findITerm D] $dsack_enable_d
utl::report "control.dsack_enable: $clones cells copied from CONTROL.ENABLE's D cone"

# ------------------------------------------------------------------------------
# Delta logic
# ------------------------------------------------------------------------------
# True polarity of a register: an inverter already on its QN, or a new one.
set inverters 0
proc true_net {name} {
    set inst [register $name]
    set qn [[$inst findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^INVx} [[$load getMaster] getName]]} {
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} {
                return $output
            }
        }
    }
    set inverter [new_inst INVx2_ASAP7_75t_SL dsack_true_[incr ::inverters]]
    [$inverter findITerm A] connect $qn
    touch $qn
    set net [odb::dbNet_create $::block [$inverter getName]_net]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$inst getLocation]
    return $net
}

proc d_net {name} {
    return [[[register $name] findITerm D] getNet]
}

# Inputs: port name and bit to a net, taken before any D pin moves
set inputs [dict create dsack_enable.0 [true_net control.dsack_enable] \
    ag_dsack.0 [true_net pipeline.ag_dsack] fm_dsack.0 [true_net pipeline.fm_dsack] \
    skid_valid.0 [true_net ack_output.skid_valid] skid_data7.0 [true_net ack_output.skid_data[7]] \
    fm_new_valid_old.0 [d_net pipeline.fm_new_valid] read_data1_old.0 [d_net control.read_data[1]]]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set inputs rb_first.$bit         [true_net pipeline.rb_first[$bit]]
    dict set inputs ag_new_left_old.$bit  [d_net pipeline.ag_new_left[$bit]]
    dict set inputs ag_new_right_old.$bit [d_net pipeline.ag_new_right[$bit]]
    if {$bit >= 6} {
        dict set inputs rb_finish.[expr {$bit - 6}] [true_net pipeline.rb_finish[$bit]]
    }
    if {$bit < 8} {
        dict set inputs address.$bit [true_net reg_port.address[$bit]]
    }
    dict set inputs rb_ack_before.$bit [true_net pipeline.rb_ack_before[$bit]]
    if {$bit < 7} {
        dict set inputs rb_length.$bit [true_net pipeline.rb_length[$bit]]
    }
    if {$bit < 2} {
        dict set inputs rb_kind.$bit [true_net pipeline.rb_kind[$bit]]
    }
}

# Outputs: port name and bit to the D pin of a register
set outputs [dict create ag_dsack_d.0 pipeline.ag_dsack fm_new_valid_d.0 pipeline.fm_new_valid \
    fm_dsack_d.0 pipeline.fm_dsack ack_data7_d.0 ack_output.ack_data[7] \
    skid_data7_d.0 ack_output.skid_data[7] read_data1_d.0 control.read_data[1]]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set outputs ag_new_left_d.$bit  pipeline.ag_new_left[$bit]
    dict set outputs ag_new_right_d.$bit pipeline.ag_new_right[$bit]
}

# The synthesised delta, as Yosys writes it in JSON
set stream [open $::env(DELTA_JSON)]
set netlist [json::json2dict [read $stream]]
close $stream
set module [dict get $netlist modules sack_dsack_delta]

set bit_nets {}
dict for {port entry} [dict get $module ports] {
    set index 0
    foreach bit [dict get $entry bits] {
        if {[dict get $entry direction] eq "input"} {
            if {![dict exists $inputs $port.$index]} {
                utl::error FLW 184 "delta input $port\[$index\] has no net"
            }
            dict set bit_nets $bit [dict get $inputs $port.$index]
        }
        incr index
    }
}
proc bit_net {bit} {
    if {$bit in {0 1}} {
        utl::error FLW 185 "the delta netlist has a constant, which the ECO does not place"
    }
    if {![dict exists $::bit_nets $bit]} {
        dict set ::bit_nets $bit [odb::dbNet_create $::block dsack_net_$bit]
    }
    return [dict get $::bit_nets $bit]
}

set cells 0
dict for {cell entry} [dict get $module cells] {
    set inst [new_inst [dict get $entry type] dsack_cell_[incr cells]]
    dict for {pin bits} [dict get $entry connections] {
        set net [bit_net [lindex $bits 0]]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

dict for {port entry} [dict get $module ports] {
    if {[dict get $entry direction] ne "output"} {
        continue
    }
    set index 0
    foreach bit [dict get $entry bits] {
        connect [[register [dict get $outputs $port.$index]] findITerm D] [bit_net $bit]
        incr index
    }
}
utl::report "delta: $cells cells, $inverters new inverters for true register outputs"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# New cells start at the centre of the placed cells that they connect to, and
# only they move in legalisation.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                              [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}

# A new cell that abuts a base cell can take the access point of its pins, so
# new cells keep one site free on each side.
proc legalise_new {} {
    set_placement_padding -instances [get_cells [lmap inst $::added {$inst getName}]] -left 1 -right 1
    set locked {}
    foreach inst [$::block getInsts] {
        if {$inst ni $::added && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalise_new
global_connect

# ------------------------------------------------------------------------------
# Hold repair of the new logic
# ------------------------------------------------------------------------------
# The delta buffers its own select, so only hold is repaired here. Base nets
# are dont_touch meanwhile, so that hold buffers go only on nets that the ECO
# already changes.
foreach net [$block getNets] {
    if {![dict exists $touched $net]} {
        $net setDoNotTouch 1
    }
}
set new_insts [dict create {*}[concat {*}[lmap inst $added {list $inst 1}]]]

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells dsack_*]] -format end -group_path_count 5

# Setup is repaired by sizing the new cells only, since a base cell that grew
# would have to move.
foreach inst [$block getInsts] {
    if {![dict exists $new_insts $inst]} {
        $inst setDoNotTouch 1
    }
}
repair_timing -setup -setup_margin 20 -skip_buffering -skip_pin_swap -skip_gate_cloning
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $dont_touch_insts {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin 10

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach net $dont_touch_nets {
    $net setDoNotTouch 1
}

foreach inst [$block getInsts] {
    if {![dict exists $before $inst] && ![dict exists $new_insts $inst]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
legalise_new
global_connect

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------
set moved 0
set resized 0
dict for {inst entry} $before {
    lassign $entry master location
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only the touched nets lose their wires. A net that stops the router at a
# pin without an access point (DRT-1231) is added and the route run again.
# New cells sit where base wires may pass on M1 and M2. The router rips up
# such a net to clear the short, and then stops (DRT-1231) at pins whose
# access it never computed. Every net with a wire over a new cell is routed
# again with the touched ones.
set bin_size [expr {5 * $dbu}]
set bins {}
foreach inst $added {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
        for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
            dict lappend bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
proc over_new_cell {xmin ymin xmax ymax} {
    for {set x [expr {$xmin / $::bin_size}]} {$x <= $xmax / $::bin_size} {incr x} {
        for {set y [expr {$ymin / $::bin_size}]} {$y <= $ymax / $::bin_size} {incr y} {
            if {![dict exists $::bins $x,$y]} {
                continue
            }
            foreach area [dict get $::bins $x,$y] {
                lassign $area x0 y0 x1 y1
                if {$xmax > $x0 && $xmin < $x1 && $ymax > $y0 && $ymin < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched $net] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set hit 0
    odb::dbWirePathItr_begin $path_itr $wire
    while {!$hit && [odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {!$hit && [odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni {M1 V1 M2}} {
                continue
            }
            set hit [over_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {$hit} {
        touch $net
        incr crossing
    }
}
utl::report "$crossing more nets have wires over new cells"

if {[info exists ::env(ECO_EXTRA_PINS)] && [file exists $::env(ECO_EXTRA_PINS)]} {
    set stream [open $::env(ECO_EXTRA_PINS)]
    foreach pin [split [read -nonewline $stream] \n] {
        set slash [string last / $pin]
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 187 "no instance for the pin $pin"
        }
        touch [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        utl::report "routing $pin's net again, since it stopped the router before"
    }
    close $stream
}

set rerouted 0
dict for {net flag} $touched {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::report [format "ECO: %d cells added, %d moved, %d resized, 0 removed, %d nets rerouted" \
    [llength $added] $moved $resized $rerouted]

global_route -end_incremental -congestion_report_file $reports/congestion_dsack.rpt
set_routing_layers -signal M2-M7

# The clock nets carry the tree's double-spacing rule. Read back from the
# routed database, the router counts 818 spacing violations on M1 and M2
# between those nets' pin vias and the supply rails, which the base route had
# accepted at pin access, and in its repair passes it rips up the nets around
# them until it stops at a pin without an access point (DRT-1231). With the
# edits left out, the unchanged base database gave the same 818 after
# iteration 0. The rule is therefore lifted for this route and put back after
# it: the clock wires themselves are not drawn again, and new wires keep the
# default spacing to them.
set ndr_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ndr_nets $net $rule
        $net setNonDefaultRule NULL
    }
}
utl::report "double-spacing rule lifted from [expr {[llength $ndr_nets] / 2}] nets for the route"

detailed_route -output_drc $reports/dsack_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach {net rule} $ndr_nets {
    $net setNonDefaultRule $rule
}
if {![design_is_routed]} {
    utl::error FLW 186 "the design has unrouted nets after the ECO"
}
global_connect
save_stage

# ------------------------------------------------------------------------------
# Chains and report
# ------------------------------------------------------------------------------
# The new flops keep the spares' chain places under their own names.
set stream [open $::env(BASE_CHAINS)]
set lines [split [read -nonewline $stream] \n]
close $stream
set stream [open [file rootname $::env(STAGE_OUT)].chains w]
foreach line $lines {
    set name [string trim $line]
    if {[string match "  *" $line] && [dict exists $renamed $name]} {
        set line "  [dict get $renamed $name]"
    }
    puts $stream $line
}
close $stream

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
record_stage 5_4_dsack - $violations
