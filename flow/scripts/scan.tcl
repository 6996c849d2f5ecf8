# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 0

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 121 "the netlist has no port $name"
    }
    return [$bterm getNet]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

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

# Port at the root of a clock pin, through buffers, inverters and clock gates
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
        set inst  [$driver getInst]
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

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flop that drives a net, through buffers and inverters
proc source_flop {net flops} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $flops [$inst getName]]} {
            return [$inst getName]
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Flop whose D a net reaches, directly or through buffers and inverters
proc fed_flop {net flops} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set through NULL
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "D" && [dict exists $flops [$load getName]]} {
                return [$load getName]
            }
            if {$pin eq "A" && [is_repeater $load]} {
                set through [[output_iterm $load] getNet]
            }
        }
        set net $through
    }
    return ""
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Every flop without an asynchronous reset becomes its scan twin. The reset
# synchronisers' flops have one, and ASAP7 has no scan flop that does, so they
# stay out of the chains.
set scan_en [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst

    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    incr swapped
}

# ------------------------------------------------------------------------------
# Spares for the D-SACK revision
# ------------------------------------------------------------------------------
# The revision compares the range against the acknowledgment in RB and selects
# the first block ahead of the AG register. Spare gates are placed among the RB
# and AG acknowledgment registers and the forwarding flop, where its logic
# goes. Its flops are one each on the AG and FMT clock gates, on the two
# output buffer rows and on the control registers' clock, so a pair of spare
# scan flops sits beside a register of each. The spare flops have D tied low
# and are stitched with the rest. Spare gates and ties are dont_touch, so that
# repair leaves them alone.
regexp {_ASAP7_75t_(\w+)$} [lindex $::env(TIEHI_CELL_AND_PORT) 0] -> vt
set anchors {}
foreach inst [$block getInsts] {
    if {[regexp {^pipeline\.((rb|ag)_ack\\?\[\d+\\?\]|ag_forward)\$} [$inst getName]]} {
        lappend anchors $inst
    }
}
if {[llength $anchors] < 65} {
    utl::error FLW 125 "found [llength $anchors] acknowledgment and forwarding flops, expected 65"
}
set anchor_xs [lmap inst $anchors {lindex [$inst getLocation] 0}]
set anchor_ys [lmap inst $anchors {lindex [$inst getLocation] 1}]
set spare_x [expr {round([tcl::mathop::+ {*}$anchor_xs] / double([llength $anchors]))}]
set spare_y [expr {round([tcl::mathop::+ {*}$anchor_ys] / double([llength $anchors]))}]

set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spare_count 0
set tie_nets {}
set spare_holds {}

proc spare_tie {x y} {
    global block tie_master spare_count spare_holds tie_nets
    set tie [odb::dbInst_create $block $tie_master spare_tie_$spare_count]
    set net [odb::dbNet_create $block spare_low_$spare_count]
    [$tie findITerm L] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_holds $tie
    lappend tie_nets $net
    return $net
}

# Spare flops, two beside one register of each clock
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
set flop_number 0
foreach pattern {
    {^pipeline\.ag_new_valid\$}
    {^pipeline\.fm_new_valid\$}
    {^ack_output\.ack_data\\?\[6\\?\]\$}
    {^ack_output\.skid_data\\?\[6\\?\]\$}
    {^control\.enable\$}
} {
    set anchor ""
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set anchor $inst
        }
    }
    if {$anchor eq ""} {
        utl::error FLW 127 "no register matches $pattern for the spare flops"
    }
    lassign [$anchor getLocation] x y
    set tie_net [spare_tie $x [expr {$y + $row_height}]]
    for {set side 0} {$side < 2} {incr side} {
        set spare [odb::dbInst_create $block $flop_master spare_SDFHx1_$flop_number]
        [$spare findITerm CLK] connect [[$anchor findITerm CLK] getNet]
        [$spare findITerm SE] connect $scan_en
        [$spare findITerm D] connect $tie_net
        $spare setLocation $x [expr {$y + ($side == 0 ? -1 : 1) * $row_height}]
        $spare setPlacementStatus PLACED
        incr flop_number
        incr spare_count
    }
}

# Spare gates, with one tie cell for every 16 inputs
set spare_kinds {
    NAND2xp5   16
    NOR2xp33   16
    AOI22xp5    8
    OAI22xp5    8
    XNOR2xp5    8
    INVx1       8
}
set tie_net NULL
set tie_load 0
set gate_count 0
dict for {kind count} $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        utl::error FLW 126 "no cell ${kind}_ASAP7_75t_$vt for the spares"
    }
    for {set number 0} {$number < $count} {incr number} {
        set spare [odb::dbInst_create $block $master spare_${kind}_$number]
        foreach iterm [$spare getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$tie_net eq "NULL" || $tie_load == 16} {
                set tie_net [spare_tie [expr {$spare_x + ($gate_count % 8) * 2 * $row_height}] $spare_y]
                set tie_load 0
            }
            $iterm connect $tie_net
            incr tie_load
        }
        set column [expr {$gate_count % 8}]
        set row [expr {$gate_count / 8 - 4}]
        $spare setLocation [expr {$spare_x + $column * 2 * $row_height}] [expr {$spare_y + $row * $row_height}]
        $spare setPlacementStatus PLACED
        lappend spare_holds $spare
        incr gate_count
        incr spare_count
    }
}
utl::report "$spare_count spare cells, $flop_number of them flops, gates at ([expr {$spare_x / 1000.0}], [expr {$spare_y / 1000.0}]) um"

# ------------------------------------------------------------------------------
# Spares for any change
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_port $clock_pin]
    if {$root ni {clk reg_clk}} {
        utl::error FLW 122 "flop [$inst getName] is clocked from '$root', neither clk nor reg_clk"
    }
    dict set flops [$inst getName] $root
}

# A synchroniser's first stage takes a flop of the other clock and feeds a flop
# of its own. Its second stage follows it in the chain, so the first stage feeds
# that flop only and no chain ends on it. Payload registers, which take the
# other clock's data under an enable, feed logic instead and are not paired.
set units {}
set followers {}
dict for {name root} $flops {
    set inst [$block findInst $name]
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set from [source_flop [[$inst findITerm D] getNet] $flops]
    if {$from eq "" || [dict get $flops $from] eq $root} {
        continue
    }
    set next [fed_flop [[$inst findITerm QN] getNet] $flops]
    if {$next eq "" || [dict get $flops $next] ne $root} {
        continue
    }
    if {[[$block findInst $next] findITerm SI] eq "NULL"} {
        utl::error FLW 123 "synchroniser stage $name has no scanned second stage"
    }
    dict set followers $name $next
}

set chains_of {clk {} reg_clk {}}
set paired [dict values $followers]
dict for {name root} $flops {
    set inst [$block findInst $name]
    if {[$inst findITerm SI] eq "NULL" || $name in $paired} {
        continue
    }
    set members [list $name]
    if {[dict exists $followers $name]} {
        lappend members [dict get $followers $name]
    }
    lassign [$inst getLocation] x y
    dict lappend chains_of $root [list $x $y $members]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Splits units (x y members) into count groups of near-equal flop count by x.
proc split_by_x {units count} {
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set groups {}
    set group {}
    set done 0
    set index 0
    foreach unit $units {
        lappend group $unit
        incr done [llength [lindex $unit 2]]
        if {$index < $count - 1 && $done >= round(($index + 1) * double($total) / $count)} {
            lappend groups $group
            set group {}
            incr index
        }
    }
    lappend groups $group
    return $groups
}

proc group_size {group} {
    set size 0
    foreach unit $group {
        incr size [llength [lindex $unit 2]]
    }
    return $size
}

# Moves single flops from the longest to the shortest group until they differ by one.
proc balance {groups} {
    while 1 {
        set sizes [lmap group $groups {group_size $group}]
        set longest  [lsearch $sizes [tcl::mathfunc::max {*}$sizes]]
        set shortest [lsearch $sizes [tcl::mathfunc::min {*}$sizes]]
        if {[lindex $sizes $longest] - [lindex $sizes $shortest] <= 1} {
            return $groups
        }
        set target [lindex $groups $shortest]
        set centre [expr {[tcl::mathop::+ {*}[lmap unit $target {lindex $unit 0}]] / double(max(1, [llength $target]))}]
        set best -1
        set best_distance 0
        set index 0
        foreach unit [lindex $groups $longest] {
            set distance [expr {abs([lindex $unit 0] - $centre)}]
            if {[llength [lindex $unit 2]] == 1 && ($best < 0 || $distance < $best_distance)} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $groups $longest $best]
        lset groups $longest [lreplace [lindex $groups $longest] $best $best]
        lset groups $shortest [concat [lindex $groups $shortest] [list $unit]]
    }
}

# Order within a chain: up the west half, down the east half, so that it starts
# and ends at the south edge where its pins are.
proc serpentine {group} {
    set xs [lsort -integer [lmap unit $group {lindex $unit 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach unit $group {
        if {[lindex $unit 0] < $middle} {
            lappend up $unit
        } else {
            lappend down $unit
        }
    }
    set order {}
    foreach unit [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

set chains {}
foreach group [balance [split_by_x [dict get $chains_of clk] 8]] {
    lappend chains [serpentine $group]
}
lappend chains [serpentine [dict get $chains_of reg_clk]]

# Spare flops take the last places of their chains, so that in functional
# operation they feed only each other and the scan-out gate. One placed ahead
# of a working flop was left undecided by the equivalence proof. The D-SACK
# ECO stitches a chain's spares again with the ones it uses first and keeps
# the last flop last, so the block's spares follow the revision's.
set chains [lmap chain $chains {
    concat [lsearch -all -inline -not -glob $chain spare_*] [lsearch -all -inline -glob $chain spare_SDFH*] \
           [lsearch -all -inline -glob [lsearch -all -inline -not -glob $chain spare_SDFH*] spare_*]
}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# The chain's last QN reaches scan_out through an AND with test_mode, so the
# output stays low in functional operation.
set gate_master [$db findMaster AND2x2_ASAP7_75t_$vt]
set test_mode [port_net test_mode]

set report [open [file rootname $::env(STAGE_OUT)].chains w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${index}_$name]
            $output connect $previous
        }
    }

    # Synthesis ties scan_out low, through a buffer or not
    set out_net [port_net "scan_out\[$index\]"]
    set old [driver_of $out_net]
    while {$old ne "NULL"} {
        set old_inst [$old getInst]
        if {![regexp {^(TIELO|BUF)} [[$old_inst getMaster] getName]]} {
            utl::error FLW 124 "scan_out\[$index\] is driven by [$old_inst getName], not by a tie"
        }
        set feed [$old_inst findITerm A]
        set feed_net [expr {$feed eq "NULL" ? "NULL" : [$feed getNet]}]
        set own_net [$old getNet]
        odb::dbInst_destroy $old_inst
        if {$own_net ne $out_net && [llength [$own_net getITerms]] == 0} {
            odb::dbNet_destroy $own_net
        }
        set old NULL
        if {$feed_net ne "NULL" && [llength [$feed_net getITerms]] == 1 && [llength [$feed_net getBTerms]] == 0} {
            set old [driver_of $feed_net]
        }
    }

    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[$block findInst [lindex $chain end]] getLocation]
    $gate setPlacementStatus PLACED

    puts $report "chain $index [llength $chain] [dict get $flops [lindex $chain 0]]"
    foreach name $chain {
        puts $report "  $name"
    }
    utl::report "chain $index: [llength $chain] flops on [dict get $flops [lindex $chain 0]]"
    incr index
}
close $report

utl::report "$swapped flops swapped, [dict size $followers] synchroniser pairs kept together"

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $spare_holds {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

save_stage
