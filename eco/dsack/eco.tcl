# ==============================================================================
# eco.tcl : D-SACK revision on the base revision's final database
# ==============================================================================

source [file join $::env(SACK_ROOT) flow scripts route_common.tcl]
source [file join $::env(SACK_ROOT) flow scripts eco_common.tcl]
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
# Spares sit in runs at the ends of their chains. A spare whose output feeds
# a working flop's scan input was left undecided by equivalence (run R11, and
# spare_SDFHx1_2, 4 and 6 in run R14a), so each new register takes the first
# spare of its clock in its chain, and each run is stitched again below with
# its used spares first.
set chain_place {}
set chain_members {}
set chain_headers {}
set stream [open $::env(BASE_CHAINS)]
set place 0
foreach line [split [read -nonewline $stream] \n] {
    if {[string match "  *" $line]} {
        set member [string trim $line]
        dict set chain_place $member [incr place]
        dict lappend chain_members [expr {[llength $chain_headers] - 1}] $member
    } elseif {[string match "chain *" $line]} {
        lappend chain_headers $line
    } else {
        utl::error FLW 194 "unparsed line in $::env(BASE_CHAINS): $line"
    }
}
close $stream
# Every spare flop, the block's own as well, is part of a chain's run.
set spare_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        dict set spare_insts [$inst getName] $inst
    }
}

set renamed {}
foreach {name reference names} $new_registers {
    set key [clock_key [register $reference]]
    set spare ""
    foreach candidate $spares {
        if {[clock_key $candidate] eq $key} {
            if {![dict exists $chain_place [$candidate getName]]} {
                utl::error FLW 193 "spare [$candidate getName] is in no scan chain"
            }
            if {$spare eq "" || [dict get $chain_place [$candidate getName]] < [dict get $chain_place [$spare getName]]} {
                set spare $candidate
            }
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

# Each run of spares at a chain end keeps its places but takes its used
# spares first: the scan input of each spare in the new order is the link that
# followed its predecessor before. The run's last flop, which feeds the scan
# output, must stay last.
set restitched 0
dict for {chain members} $chain_members {
    set run {}
    for {set i [expr {[llength $members] - 1}]} {$i >= 0 && [dict exists $spare_insts [lindex $members $i]]} {incr i -1} {
        set run [linsert $run 0 [lindex $members $i]]
    }
    set used [lmap member $run {expr {[dict exists $renamed $member] ? $member : [continue]}}]
    set order [concat $used [lmap member $run {expr {[dict exists $renamed $member] ? [continue] : $member}}]]
    if {$order eq $run} {
        continue
    }
    if {[lindex $order end] ne [lindex $run end]} {
        utl::error FLW 195 "chain $chain would end on another flop after stitching its spares again"
    }
    set links {}
    foreach member $run {
        dict set links $member [[[dict get $spare_insts $member] findITerm SI] getNet]
    }
    for {set k 0} {$k < [llength $order]} {incr k} {
        if {$k == 0} {
            set link [dict get $links [lindex $run 0]]
        } else {
            set before_index [lsearch -exact $run [lindex $order [expr {$k - 1}]]]
            set link [dict get $links [lindex $run [expr {$before_index + 1}]]]
        }
        set iterm [[dict get $spare_insts [lindex $order $k]] findITerm SI]
        if {[$iterm getNet] ne $link} {
            connect $iterm $link
            incr restitched
        }
    }
    set start [expr {[llength $members] - [llength $run]}]
    dict set chain_members $chain [concat [lrange $members 0 [expr {$start - 1}]] $order]
    utl::report "chain $chain: spares stitched again as $order"
}
utl::report "$restitched scan inputs of spare flops moved"

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 189 "net [$net getName] has no driver"
}

# ------------------------------------------------------------------------------
# ACK bit 7 output
# ------------------------------------------------------------------------------
# The base ties ACK bit 7 low through a tie cell ahead of its port buffer. The
# revision drives it from ACK_DATA[7] through an inverter on QN, as bit 6 is
# driven from ACK_DATA[6], and the tie cell is removed.
set removed {}
set port_net [[$block findBTerm {ack_data[7]}] getNet]
set port_buffer [[driver_of_net $port_net] getInst]
set tie_net [[$port_buffer findITerm A] getNet]
set tie [[driver_of_net $tie_net] getInst]
if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
    utl::error FLW 188 "ACK bit 7's port buffer is not fed by a tie cell alone"
}
lappend removed [$tie getName]
dict unset before $tie
set dont_touch_insts [lsearch -all -inline -not -exact $dont_touch_insts $tie]
odb::dbInst_destroy $tie
$tie_net setDoNotTouch 0
set port_inverter [new_inst INVx1_ASAP7_75t_R dsack_port_inverter]
set ack7_qn [[[register ack_output.ack_data[7]] findITerm QN] getNet]
[$port_inverter findITerm A] connect $ack7_qn
[$port_inverter findITerm Y] connect $tie_net
touch $ack7_qn
touch $tie_net
$port_inverter setLocation {*}[$port_buffer getLocation]
utl::report "ack_data\[7\]: [lindex $removed 0] removed, driven from ack_output.ack_data\[7\] by [$port_inverter getName]"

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

# A delta cell that drives a register's D pin sits at that register. Placed at
# the centre of its inputs, the output multiplexer of the new-block edges lay
# far from both the base cone that feeds it and the register, and the route
# lost 20 ps at SS there (run R14a).
set anchored {}
dict for {key name} $outputs {
    set driver [driver_of [d_net $name]]
    if {$driver ne "NULL" && [$driver getInst] in $added} {
        dict set anchored [$driver getInst] [[register $name] getLocation]
    }
}
dict for {inst location} $anchored {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
utl::report "[dict size $anchored] delta cells placed at the registers they drive"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# New cells start at the centre of the placed cells that they connect to, and
# only they move in legalisation.
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored $inst]} {
            continue
        }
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

eco_legalise $added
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
eco_legalise $added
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
# Only the touched nets lose their wires, with every net that has a wire over
# a new cell and each net that stopped the router in an earlier attempt.
set crossing [eco_nets_over $added $touched]
foreach net $crossing {
    touch $net
}
utl::report "[llength $crossing] more nets have wires over new cells"
foreach net [eco_extra_nets] {
    touch $net
}

set rerouted 0
dict for {net flag} $touched {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::report [format "ECO: %d cells added, %d moved, %d resized, %d removed, %d nets rerouted" \
    [llength $added] $moved $resized [llength $removed] $rerouted]

global_route -end_incremental -congestion_report_file $reports/congestion_dsack.rpt
set violations [eco_route $reports/dsack_drc.rpt "the ECO"]
save_stage

# The timing round after this stage reads which cells are new and which nets
# the ECO changed.
set stream [open [file rootname $::env(STAGE_OUT)].touched w]
foreach inst $added {
    puts $stream "inst [$inst getName]"
}
dict for {net flag} $touched {
    puts $stream "net [$net getName]"
}
close $stream

# ------------------------------------------------------------------------------
# Chains and report
# ------------------------------------------------------------------------------
# The new flops keep the spares' places in their chains under their own
# names, with each run of spares in its new order.
set stream [open [file rootname $::env(STAGE_OUT)].chains w]
for {set chain 0} {$chain < [llength $chain_headers]} {incr chain} {
    puts $stream [lindex $chain_headers $chain]
    foreach member [dict get $chain_members $chain] {
        if {[dict exists $renamed $member]} {
            set member [dict get $renamed $member]
        }
        puts $stream "  $member"
    }
}
close $stream

# The timing round reads these parasitics.
eco_extract [file rootname $::env(STAGE_OUT)].spef
read_constraints
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
record_stage 5_4_dsack_route - $violations
