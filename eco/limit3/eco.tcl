# ==============================================================================
# eco.tcl : limit revision as a metal-only change on spares
# ==============================================================================

source [file join $::env(SACK_ROOT) flow scripts route_common.tcl]
source [file join $::env(SACK_ROOT) flow scripts eco_common.tcl]
load_corners

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join [file dirname [file dirname $::env(STAGE_OUT)]] reports]
file mkdir $reports

# ------------------------------------------------------------------------------
# Base state and timing
# ------------------------------------------------------------------------------
# Every cell, fill included, must keep its master, place and orientation.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set base_spef [file rootname $::env(STAGE_IN)].spef
read_spef -corner ss $base_spef
read_spef -corner ff $base_spef
set ::clock_tree_built 1
read_constraints
set setup_base [expr {1e12 * [sta::worst_slack_scene ss max]}]
set hold_base  [expr {1e12 * [sta::worst_slack_scene ff min]}]
utl::report [format "base, extracted: setup %.1f ps at SS, hold %.1f ps at FF" $setup_base $hold_base]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 200 "no register $name in the base netlist"
    }
    return [dict get $::registers $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The net a buffer chain starts from
proc source_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    utl::error FLW 201 "buffer chain above [$net getName] is too long"
}

# Every net that a net reaches through buffers, itself included
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc d_source {name} {
    return [source_net [[[register $name] findITerm D] getNet]]
}

proc qn_net {name} {
    return [[[register $name] findITerm QN] getNet]
}

set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched $net 1
    }
}

proc connect {iterm net} {
    set old [$iterm getNet]
    set held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$held} {
        $old setDoNotTouch 0
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    if {$held} {
        $old setDoNotTouch 1
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------
# A spare is free while every input is on a tie net. Gates are listed by their
# function, which is the master name up to the drive strength.
proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

set free_gates {}
set free_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match TIE* $master]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && ![on_tie $iterm]} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    # Buffers are told apart by strength, other gates by function alone.
    if {[regexp {^(BUFx[0-9]+)_} $master -> function]} {
    } elseif {![regexp {^([A-Z0-9]+?)(x|xp)[0-9p]+_} $master -> function]} {
        utl::error FLW 214 "spare [$inst getName] has a master $master of no known function"
    }
    if {$function eq "SDFH"} {
        lappend free_flops $inst
    } else {
        dict lappend free_gates $function $inst
    }
}
dict for {function insts} $free_gates {
    utl::report [format "free spares: %-6s %3d" $function [llength $insts]]
}
utl::report [format "free spares: %-6s %3d" SDFH [llength $free_flops]]

# ------------------------------------------------------------------------------
# Base nets of the change
# ------------------------------------------------------------------------------
# The ACK count bits, as the skid register takes them from the formatter
set count_nets {}
foreach bit {0 1 2} {
    lappend count_nets [d_source ack_output.skid_data\[[expr {8 + $bit}]\]]
}
lassign $count_nets count0 count1 count2

# Count bit 2 means four blocks, and every bit of block 3 must depend on it.
set block3_nets [buffered_nets $count2]
for {set bit 256} {$bit < 320} {incr bit} {
    set gate [[driver_of [d_source ack_output.skid_data\[$bit\]]] getInst]
    set found 0
    dict for {pin net} [input_nets $gate] {
        if {$net in $block3_nets} {
            set found 1
        }
    }
    if {!$found} {
        utl::error FLW 202 "block 3 bit $bit does not take count bit 2 at its last gate"
    }
}
utl::report "count bits [$count0 getName] [$count1 getName] [$count2 getName], count bit 2 reaches all 64 bits of block 3"

# CONTROL.ENABLE loads under a write select and holds otherwise, both under
# the core reset. Synthesis has given its D gate one of two forms. In one, a
# hold term ANDs a low-active select with the register's own output. In the
# other, a high-active select enters the gate directly, beside the register's
# output through an inverter and a term of the select and the write data bit.
# The remaining input is the reset.
set enable_qn [qn_net control.enable]
set write_data0 [qn_net reg_port.write_data\[0\]]
set enable_gate [[driver_of [d_source control.enable]] getInst]
set enable_inputs [input_nets $enable_gate]
set enable_sources [lmap net [dict values $enable_inputs] {source_net $net}]

proc driver_inputs {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    return [dict values [input_nets [$driver getInst]]]
}

set write_select ""
set select_high 0
dict for {pin net} $enable_inputs {
    set inputs [driver_inputs $net]
    if {[llength $inputs] == 2 && $enable_qn in $inputs} {
        set write_select [lindex [lsearch -all -inline -not -exact $inputs $enable_qn] 0]
    }
}
if {$write_select eq "" || [source_net $write_select] ni $enable_sources} {
    set write_select ""
    dict for {pin net} $enable_inputs {
        set inputs [driver_inputs $net]
        if {[llength $inputs] == 2 && $write_data0 in $inputs} {
            set other [lindex [lsearch -all -inline -not -exact $inputs $write_data0] 0]
            if {[source_net $other] in $enable_sources} {
                set write_select $other
                set select_high 1
            }
        }
    }
}
if {$write_select eq ""} {
    utl::error FLW 203 "CONTROL.ENABLE's D gate [$enable_gate getName] has no write select in either form"
}
set reset ""
dict for {pin net} $enable_inputs {
    set inputs [driver_inputs $net]
    if {[source_net $net] eq [source_net $write_select] || $net eq $enable_qn
        || $enable_qn in $inputs || $write_data0 in $inputs} {
        continue
    }
    if {$reset ne ""} {
        utl::error FLW 204 "CONTROL.ENABLE's D gate [$enable_gate getName] has more than one reset input"
    }
    set reset $net
}
if {$reset eq ""} {
    utl::error FLW 204 "CONTROL.ENABLE's D gate [$enable_gate getName] has no reset input"
}
utl::report "CONTROL.ENABLE: D gate [$enable_gate getName] ([[$enable_gate getMaster] getName]), write select ([expr {$select_high ? "high" : "low"}] active) [$write_select getName], reset [$reset getName]"

# Read data bit 2 of the register port
set read2 [d_source control.read_data\[2\]]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# Each gate is {name function {pin net ...} output}. A net is a base net or the
# name of a patch net. LIMIT3 is held inverted in the spare flop's QN. The
# count is min(count, 3) with LIMIT3 set, and block 3 follows count bit 2.
# CONTROL reads LIMIT3 at bit 2 at address 0, whose decode is built from the
# inverted address bits, since the base decodes CONTROL only inside its read
# multiplexer.
set limit3_register control.limit3
set address_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_qn [qn_net reg_port.address\[$bit\]]
}
set write_data2 [qn_net reg_port.write_data\[2\]]

# The select in both polarities, one of them from a spare inverter
if {$select_high} {
    set select_inverter [list write_select_low INV [list A $write_select] write_select_low]
    set select_on  $write_select
    set select_off write_select_low
} else {
    set select_inverter [list write_select_high INV [list A $write_select] write_select_high]
    set select_on  write_select_high
    set select_off $write_select
}

set gates [list \
    [list limit3_format       INV   [list A limit3_qn]                                   limit3_at_format] \
    [list count2_low          INV   [list A $count2]                                     count2_low] \
    [list count2_limited      NOR2  [list A count2_low B limit3_at_format]               count2_limited] \
    [list count2_buffer       BUFx4 [list A count2_limited]                              count2_sent] \
    [list four_limited        NAND2 [list A $count2 B limit3_at_format]                  four_limited_low] \
    [list count1_low          INV   [list A $count1]                                     count1_low] \
    [list count1_limited      NAND2 [list A count1_low B four_limited_low]               count1_sent] \
    [list count0_low          INV   [list A $count0]                                     count0_low] \
    [list count0_limited      NAND2 [list A count0_low B four_limited_low]               count0_sent] \
    $select_inverter \
    [list limit3_next_low     AOI22 [list A1 $write_data2 A2 $select_on B1 limit3_qn B2 $select_off] limit3_next] \
    [list limit3_reset        NAND2 [list A limit3_next B $reset]                        limit3_d_low] \
    [list limit3_d            INV   [list A limit3_d_low]                                limit3_d] \
    [list address_low_01      NAND2 [list A [lindex $address_qn 0] B [lindex $address_qn 1]] address_01_set] \
    [list address_low_23      NAND2 [list A [lindex $address_qn 2] B [lindex $address_qn 3]] address_23_set] \
    [list address_low_45      NAND2 [list A [lindex $address_qn 4] B [lindex $address_qn 5]] address_45_set] \
    [list address_low_67      NAND2 [list A [lindex $address_qn 6] B [lindex $address_qn 7]] address_67_set] \
    [list address_low_0123    NOR2  [list A address_01_set B address_23_set]            address_0123_zero] \
    [list address_low_4567    NOR2  [list A address_45_set B address_67_set]            address_4567_zero] \
    [list control_address     NAND2 [list A address_0123_zero B address_4567_zero]      control_address_low] \
    [list limit3_read         NOR2  [list A control_address_low B limit3_qn]             limit3_read] \
    [list read2_merge         AOI22 [list A1 limit3_read A2 limit3_read B1 read2_raw B2 read2_raw] read2_low] \
    [list read2_limited       INV   [list A read2_low]                                   $read2] \
]

# ------------------------------------------------------------------------------
# Spare flop
# ------------------------------------------------------------------------------
# LIMIT3 takes a free spare flop on the clock of CONTROL.ENABLE, compared at
# the clock gate's enable since the tree may hang the two on clones of one
# gate. Of those, the one nearest the base pins of its logic is taken.
proc clock_key {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [[[$cell findITerm ENA] getNet] getName]
        }
        set net [[$cell findITerm A] getNet]
    }
}

proc pin_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A spare at the head of its chain's run of spares already takes its scan
# input from a working flop, so it becomes a register with no scan link
# changed. A spare further down the run must be moved to the head, which
# changes the links of the run, so heads are taken first, nearest first.
set stream [open $::env(BASE_CHAINS)]
set chain_headers {}
set chain_members {}
foreach line [split [read -nonewline $stream] \n] {
    if {[string match "  *" $line]} {
        dict lappend chain_members [expr {[llength $chain_headers] - 1}] [string trim $line]
    } elseif {[string match "chain *" $line]} {
        lappend chain_headers $line
    } else {
        utl::error FLW 208 "unparsed line in $::env(BASE_CHAINS): $line"
    }
}
close $stream
set run_heads {}
dict for {chain members} $chain_members {
    set start [llength $members]
    while {$start > 0 && [string match spare_* [lindex $members [expr {$start - 1}]]]} {
        incr start -1
    }
    if {$start < [llength $members]} {
        dict set run_heads [lindex $members $start] $chain
    }
}

set key [clock_key [register control.enable]]
set target [pin_centre [list $write_select $write_data2 $reset]]
set flop ""
foreach candidate $free_flops {
    if {[clock_key $candidate] ne $key} {
        continue
    }
    set head [dict exists $run_heads [$candidate getName]]
    set reach [distance [location $candidate] $target]
    utl::report [format "spare flop %s on the enable's clock%s, %.1f um from the write select, data and reset pins" \
        [$candidate getName] [expr {$head ? ", head of its chain's spares" : ""}] [expr {double($reach) / $dbu}]]
    if {$flop eq "" || $head > $flop_head || ($head == $flop_head && $reach < $flop_reach)} {
        set flop $candidate
        set flop_head $head
        set flop_reach $reach
    }
}
if {$flop eq ""} {
    utl::error FLW 205 "no free spare flop on the clock of CONTROL.ENABLE ($key)"
}
set flop_name [$flop getName]
utl::report [format "LIMIT3 on %s, the nearest free spare flop on clock %s%s" $flop_name $key \
    [expr {$flop_head ? " at the head of its chain's spares" : ""}]]

# ------------------------------------------------------------------------------
# Net surgery
# ------------------------------------------------------------------------------
# A base net that the patch drives keeps its loads and its name. Its old
# driver moves to a new net, which the patch reads as NAME_raw.
set patch_nets [dict create limit3_qn [[$flop findITerm QN] getNet]]
proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        dict set ::patch_nets $name [odb::dbNet_create $::block limit3_$name]
    }
    return [dict get $::patch_nets $name]
}

foreach {name net} [list read2_raw $read2] {
    set raw [patch_net $name]
    connect [driver_of $net] $raw
    utl::report "[$net getName]: old driver moved to [$raw getName]"
}

# The formatter reads the count bits for the ACK's count field, for block 3
# and for the enables of blocks 0 to 2, which synthesis computes from count
# bit 2 and the count's own terms. Only the field and block 3 take the
# limited count: blocks 0 to 2 are sent for a count above 0, 1 or 2, which
# the limit does not change. Each load, with a buffer tree taken whole, is
# judged by the output register bits that it reaches.
proc reached_bits {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::reach_memo $inst]} {
        return [dict get $::reach_memo $inst]
    }
    set master [$inst getMaster]
    set bits {}
    if {[$inst findITerm QN] ne "NULL" || [$master isBlock]} {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
        if {[[$iterm getMTerm] getName] ne "D"} {
            set bits other
        } elseif {[regexp {^ack_output\.(ack|skid)_data\[(\d+)\]$} $name -> kind bit]} {
            set bits [expr {$bit >= 8 && $bit <= 10 ? "field" : ($bit >= 256 && $bit <= 319 ? "block3" : "other")}]
        } else {
            set bits other
        }
    } else {
        dict set ::reach_memo $inst {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend bits {*}[reached_bits $load]
                }
            }
        }
        set bits [lsort -unique $bits]
    }
    dict set ::reach_memo $inst $bits
    return $bits
}

set reach_memo {}
foreach {bit net limited_kinds} [list 2 $count2 {field block3} 1 $count1 {field} 0 $count0 {field}] {
    set sent [patch_net count${bit}_sent]
    set moved 0
    set kept 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set kinds [reached_bits $iterm]
        set limited [lmap kind $kinds {expr {$kind in $limited_kinds ? $kind : [continue]}}]
        if {[llength $limited] && [llength $limited] < [llength $kinds]} {
            utl::error FLW 216 "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of count bit $bit reaches both limited and other bits ($kinds)"
        }
        if {[llength $limited]} {
            connect $iterm $sent
            incr moved
        } else {
            incr kept
        }
    }
    if {$moved == 0} {
        utl::error FLW 217 "no load of count bit $bit reaches the count field"
    }
    utl::report "count bit $bit: $moved loads take the limited bit, $kept loads for blocks 0 to 2 keep [$net getName]"
}

# A net of the patch is an odb object for a base net, or else a name.
proc is_base {net} {
    return [string match *_p_odb__dbNet $net]
}

proc resolve {net} {
    expr {[is_base $net] ? $net : [patch_net $net]}
}

# ------------------------------------------------------------------------------
# Spare choice
# ------------------------------------------------------------------------------
# Each gate takes the free spare of its function nearest the centre of the
# pins that it joins: the placed cells on its nets, the LIMIT3 flop among
# them, with the spares already chosen for the gates that share a net of the
# patch. The gates are taken in
# order, inputs first, and the choice is made twice, so that the second round
# sees every other gate's spare.
set tie_insts {}
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        dict set tie_insts $inst 1
    }
}

proc net_points {net gate} {
    set points {}
    set name ""
    if {![is_base $net]} {
        set name $net
        set net [expr {[dict exists $::patch_nets $net] ? [dict get $::patch_nets $net] : ""}]
    }
    if {$net ne ""} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::tie_insts $inst] && (![string match spare_* [$inst getName]] || $inst eq $::flop)} {
                lappend points [location $inst]
            }
        }
    }
    foreach other $::gates {
        lassign $other other_name function pins output
        if {$other_name eq $gate || ![dict exists $::chosen $other_name]} {
            continue
        }
        if {$name ne "" && ($output eq $name || $name in $pins)} {
            lappend points [location [dict get $::chosen $other_name]]
        }
    }
    return $points
}

set chosen {}
for {set round 0} {$round < 2} {incr round} {
    set used {}
    foreach gate $gates {
        lassign $gate name function pins output
        set points {}
        foreach {pin net} $pins {
            lappend points {*}[net_points $net $name]
        }
        lappend points {*}[net_points $output $name]
        if {[llength $points] == 0} {
            utl::error FLW 206 "gate $name has no placed pin to aim at"
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
        set best ""
        foreach candidate [expr {[dict exists $free_gates $function] ? [dict get $free_gates $function] : {}}] {
            if {[dict exists $used $candidate]} {
                continue
            }
            set reach [distance [location $candidate] [list $x $y]]
            if {$best eq "" || $reach < $best_reach} {
                set best $candidate
                set best_reach $reach
            }
        }
        if {$best eq ""} {
            utl::error FLW 207 "no free $function spare left for gate $name"
        }
        dict set used $best 1
        dict set chosen $name $best
        dict set reason $name [format "%s (%s): %s at (%.1f, %.1f) um, %.1f um from the centre (%.1f, %.1f) of %d pins" \
            $name $function [$best getName] {*}[lmap value [location $best] {expr {double($value) / $::dbu}}] \
            [expr {double($best_reach) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $points]]
    }
}
foreach gate $gates {
    utl::report "spare for [dict get $reason [lindex $gate 0]]"
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Spares and their tie nets are dont_touch, which odb also applies to a pin's
# connection, so each is freed for its edit and held again after it.
foreach gate $gates {
    lassign $gate name function pins output
    set spare [dict get $chosen $name]
    $spare setDoNotTouch 0
    foreach {pin net} $pins {
        connect [$spare findITerm $pin] [resolve $net]
    }
    set out [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    connect $out [resolve $output]
    $spare setDoNotTouch 1
}
connect [$flop findITerm D] [patch_net limit3_d]

# ------------------------------------------------------------------------------
# Scan chain of the spare flop
# ------------------------------------------------------------------------------
# The new register takes the first place of the run of spares at its chain's
# end, since a spare that feeds a working flop's scan input was left undecided
# by equivalence. Each scan input of the run is moved to keep the run's places,
# which changes nothing for a spare that heads its run.

set new_name [string map {control.enable control.limit3} [[register control.enable] getName]]
dict for {chain members} $chain_members {
    set place [lsearch -exact $members $flop_name]
    if {$place < 0} {
        continue
    }
    set start $place
    while {$start > 0 && [string match spare_* [lindex $members [expr {$start - 1}]]]} {
        incr start -1
    }
    set run [lrange $members $start end]
    if {[llength [lsearch -all -inline -not -glob $run spare_*]]} {
        utl::error FLW 209 "chain $chain has a working flop after the spare $flop_name"
    }
    set order [concat [list $flop_name] [lsearch -all -inline -not -exact $run $flop_name]]
    if {[lindex $order end] ne [lindex $run end]} {
        utl::error FLW 218 "chain $chain would end on another flop after stitching its spares again"
    }

    # Hold repair may have put buffers on the links, so each link is taken
    # whole: a spare's new scan input is the one that followed its new
    # predecessor before.
    if {$order ne $run} {
        set links {}
        foreach member $run {
            dict set links $member [[[$block findInst $member] findITerm SI] getNet]
        }
        for {set k 0} {$k < [llength $order]} {incr k} {
            if {$k == 0} {
                set link [dict get $links [lindex $run 0]]
            } else {
                set before_index [lsearch -exact $run [lindex $order [expr {$k - 1}]]]
                set link [dict get $links [lindex $run [expr {$before_index + 1}]]]
            }
            set iterm [[$block findInst [lindex $order $k]] findITerm SI]
            if {[$iterm getNet] ne $link} {
                connect $iterm $link
            }
        }
    }
    dict set chain_members $chain [concat [lrange $members 0 [expr {$start - 1}]] $order]
    utl::report "chain $chain: spares in the order $order"
}
$flop rename $new_name
utl::report "$flop_name renamed $new_name"

set stream [open [file rootname $::env(STAGE_OUT)].chains w]
for {set chain 0} {$chain < [llength $chain_headers]} {incr chain} {
    puts $stream [lindex $chain_headers $chain]
    foreach member [dict get $chain_members $chain] {
        puts $stream "  [expr {$member eq $flop_name ? $new_name : $member}]"
    }
}
close $stream

# ------------------------------------------------------------------------------
# Spare buffers for slew
# ------------------------------------------------------------------------------
# ECO_SLEW_PINS lists the pins of changed nets that an earlier round found over
# the slew target on the extraction, one INSTANCE/PIN a line. Each net's listed
# pins move behind the free spare BUFx4 nearest the driver, so that the driver
# sees a short wire and the buffer drives the long one. LIMIT3's new scan input
# can span 130 um from a size 1 flop, and whether its routed slew meets the
# target then depends on the route.
set slew_pins {}
if {[info exists ::env(ECO_SLEW_PINS)] && [file exists $::env(ECO_SLEW_PINS)]} {
    set stream [open $::env(ECO_SLEW_PINS)]
    set slew_pins [split [read -nonewline $stream] \n]
    close $stream
}
set slew_loads {}
foreach pin $slew_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
        utl::error FLW 219 "no pin $pin for a spare buffer"
    }
    dict lappend slew_loads [$iterm getNet] $iterm
}

set slew_buffers {}
dict for {net iterms} $slew_loads {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        utl::error FLW 220 "net [$net getName] has no driver for a spare buffer"
    }
    set start [location [$driver getInst]]
    set taken [concat [dict values $chosen] [dict values $slew_buffers]]
    set best ""
    foreach candidate [dict get $free_gates BUFx4] {
        if {$candidate in $taken} {
            continue
        }
        set reach [distance [location $candidate] $start]
        if {$best eq "" || $reach < $best_reach} {
            set best $candidate
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        utl::error FLW 221 "no free BUFx4 spare left for net [$net getName]"
    }
    set name slew_[dict size $slew_buffers]
    set buffered [odb::dbNet_create $block limit3_$name]
    $best setDoNotTouch 0
    connect [$best findITerm A] $net
    connect [$best findITerm Y] $buffered
    $best setDoNotTouch 1
    foreach iterm $iterms {
        connect $iterm $buffered
    }
    dict set slew_buffers $name $best
    utl::report [format "spare for %s (BUFx4): %s, %.1f um from the driver of net %s, ahead of %s" $name [$best getName] \
        [expr {double($best_reach) / $dbu}] [$net getName] \
        [join [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]]
}

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq $new_name} {
        set name $flop_name
    }
    if {![dict exists $before $name]} {
        utl::error FLW 210 "cell $name is new"
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        utl::error FLW 211 "cell $name changed master, place or orientation"
    }
    dict unset before $name
}
if {[dict size $before]} {
    utl::error FLW 212 "[dict size $before] cells were removed"
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires, with each net that
# stopped the router in an earlier attempt.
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
set spares_used [expr {[dict size $chosen] + [dict size $slew_buffers] + 1}]
utl::report [format "metal-only ECO: %d spares used, 0 cells added, moved, resized or removed, %d nets lose their wires, %d nets changed" \
    $spares_used $rerouted [dict size $touched]]
set functions [concat [lmap gate $gates {lindex $gate 1}] [lmap name [dict keys $slew_buffers] {string cat BUFx4}]]
foreach function [lsort -unique $functions] {
    utl::report [format "spares used: %-6s %3d" $function [llength [lsearch -all -exact $functions $function]]]
}
utl::report [format "spares used: %-6s %3d" SDFH 1]

global_route -end_incremental -congestion_report_file $reports/congestion_limit3.rpt
set violations [eco_route $reports/limit3_drc.rpt "the metal-only ECO"]
save_stage
write_def [file rootname $::env(STAGE_OUT)].def

set stream [open [file rootname $::env(STAGE_OUT)].touched w]
dict for {net flag} $touched {
    puts $stream "net [$net getName]"
}
dict for {name spare} [dict merge $chosen $slew_buffers] {
    puts $stream "spare $name [$spare getName]"
}
puts $stream "spare limit3 $new_name"
close $stream

# ------------------------------------------------------------------------------
# Acceptance on the extraction
# ------------------------------------------------------------------------------
# Nothing can be resized, so the change stands only if every path through it,
# and the block as a whole, keeps the base's floors: 5 ps of setup at SS and
# 6 ps of hold at FF.
eco_extract [file rootname $::env(STAGE_OUT)].spef
read_constraints
eco_slew_target

set setup_floor 5
set hold_floor  6
set patch_pins {}
foreach spare [concat [dict values $chosen] [dict values $slew_buffers] [list $flop]] {
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend patch_pins [get_pins [$spare getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -scenes ss -through $patch_pins -group_path_count 10 -format end
report_checks -path_delay min -scenes ff -through $patch_pins -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -through $patch_pins
report_checks -path_delay min -scenes ff -through $patch_pins
# Slack of a path reads in the library's unit, ps. Each path group gives its
# worst path, and the worst of those is taken.
proc worst_through {check scene pins} {
    set paths [find_timing_paths -path_delay $check -scenes $scene -through $pins -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        utl::error FLW 215 "no $check path through the change at $scene"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
set setup_patch [worst_through max ss $patch_pins]
set hold_patch  [worst_through min ff $patch_pins]
set setup_after [expr {1e12 * [sta::worst_slack_scene ss max]}]
set hold_after  [expr {1e12 * [sta::worst_slack_scene ff min]}]
utl::report [format "through the change: setup %.1f ps at SS, hold %.1f ps at FF" $setup_patch $hold_patch]
utl::report [format "block: setup %.1f ps at SS (base %.1f), hold %.1f ps at FF (base %.1f)" \
    $setup_after $setup_base $hold_after $hold_base]

set misses [eco_misses $setup_floor $hold_floor]
if {$setup_patch < $setup_floor} {
    lappend misses [format "setup through the change %.1f ps" $setup_patch]
}
if {$hold_patch < $hold_floor} {
    lappend misses [format "hold through the change %.1f ps" $hold_patch]
}
if {$violations > 0} {
    lappend misses "$violations routing violations"
}
record_stage 5_5_limit3 - $violations

# Input pins of changed nets over the slew target, for the next round
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set stream [open [file rootname $::env(STAGE_OUT)]_slew_found.txt w]
foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::error FLW 222 "slew report names a pin $pin_name that timing does not find"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [dict exists $touched [$iterm getNet]]} {
        puts $stream "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
close $stream
if {[llength $misses]} {
    utl::error FLW 213 "the metal-only change is not accepted: [join $misses {, }]"
}
utl::report "metal-only change accepted"
