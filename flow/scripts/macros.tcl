# ==============================================================================
# macros.tcl : places the context column and the bitmap block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0    [expr {double([$core xMin]) / $dbu}]
set y0    [expr {double([$core yMin]) / $dbu}]
set x1    [expr {double([$core xMax]) / $dbu}]
set y1    [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Arrangement of the part
# ------------------------------------------------------------------------------
# The context column lists its memories from the top down. A context memory
# that the column cannot hold stands on top of the westmost bank column and
# faces the first channel with its pins.
set bank_count       [flow_setting SACK_BANKS 16]
set column_contexts  [flow_setting SACK_CONTEXT_COLUMN {0 1 2 3 4}]
set stacked_contexts [flow_setting SACK_CONTEXT_ON_BANKS {}]
set context_count    5

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------
set banks {}
foreach cell [get_cells -quiet {pipeline.slice*.bitmap.bank.register_file}] {
    regexp {slice\[([0-9]+)\]} [get_full_name $cell] -> index
    dict set banks $index [sta::sta_to_db_inst $cell]
}
set contexts {}
foreach cell [get_cells -quiet {pipeline.context*.register_file}] {
    regexp {context([0-9]+)} [get_full_name $cell] -> index
    dict set contexts $index [sta::sta_to_db_inst $cell]
}
foreach cell [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ni [concat [dict values $banks] [dict values $contexts]]} {
        utl::error FLW 101 "macro [get_full_name $cell] is neither a bitmap bank nor a context memory"
    }
}
set banks    [lsort -integer -stride 2 -index 0 $banks]
set contexts [lsort -integer -stride 2 -index 0 $contexts]
if {[dict size $banks] != $bank_count || [dict size $contexts] != $context_count} {
    utl::error FLW 102 "found [dict size $banks] bitmap banks and [dict size $contexts] context memories, expected $bank_count and $context_count"
}
if {[lsort -integer [concat $column_contexts $stacked_contexts]] ne [lsort -integer [dict keys $contexts]]} {
    utl::error FLW 105 "the context column ($column_contexts) and the bank column ($stacked_contexts) must hold each context memory once"
}

set master [[dict get $banks 0] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Columns, east to west
# ------------------------------------------------------------------------------
# Columns step by 0.432 um and rows by 2.16 um, so each macro lies on the site,
# row, M4 and M5 grids and its M4 pins sit on tracks. Its top edge is then on the
# M4 grid too, since 33.6 um is 700 M4 pitches.
set x_step  0.432
set y_step  2.16
set channel 12.0
set halo    2.0

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set column_d [snap_down [expr {$x1 - $width}] $x_step]
set column_c [snap_down [expr {$column_d - $channel - $width}] $x_step]
set column_b [snap_down [expr {$column_c - $width}] $x_step]
set column_a [snap_down [expr {$column_b - $channel - $width}] $x_step]
set column_x [snap_down [expr {$column_a - $width}] $x_step]

set band [expr {$column_x - $x0}]
if {$band < 20.0} {
    utl::error FLW 103 [format "only %.1f um left west of the context column" $band]
}

set bank_rows  [expr {$bank_count / 4}]
set block_rows [expr {$bank_rows + [llength $stacked_contexts]}]
set tallest    [expr {max([llength $column_contexts], $block_rows) * $height + 2 * $halo}]
if {$bank_count % 4 || $y1 - $y0 < $tallest} {
    utl::error FLW 104 [format "%d banks in four columns and %d context memories in a column need %.2f um, the core is %.2f um high" \
        $bank_count [llength $column_contexts] $tallest [expr {$y1 - $y0}]]
}

# Bitmap block: banks r c .. r c + r - 1 form column c, with r banks to a
# column and the lowest bank at the bottom. Columns a and c are mirrored, so
# the pin edges of a and b, and of c and d, face each other. The stacked
# context memories continue column a upwards.
set block_y [expr {$y0 + [snap_down [expr {($y1 - $y0 - $block_rows * $height) / 2}] $y_step]}]
set columns [list [list $column_a MY] [list $column_b R0] [list $column_c MY] [list $column_d R0]]
dict for {index inst} $banks {
    lassign [lindex $columns [expr {$index / $bank_rows}]] x orient
    set y [expr {$block_y + ($index % $bank_rows) * $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
set row $bank_rows
foreach index $stacked_contexts {
    set y [expr {$block_y + $row * $height}]
    place_macro -macro_name [[dict get $contexts $index] getName] -location [list $column_a $y] -orientation MY -exact
    incr row
}

# Context column, first listed memory at the top, pins facing west
set column_rows [llength $column_contexts]
set column_y [expr {$y0 + [snap_down [expr {($y1 - $y0 - $column_rows * $height) / 2}] $y_step]}]
set row [expr {$column_rows - 1}]
foreach index $column_contexts {
    set y [expr {$column_y + $row * $height}]
    place_macro -macro_name [[dict get $contexts $index] getName] -location [list $column_x $y] -orientation R0 -exact
    incr row -1
}

# ------------------------------------------------------------------------------
# Halos and channels
# ------------------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat [dict values $banks] [dict values $contexts]] {
    $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
    $inst setPlacementStatus FIRM
}

# The pins of two bank columns land in each channel, and their slices belong there.
# The channels carry no blockage: with one at half density the placer moved
# slices into the band, and their read and write data then crossed the context
# column and a bank column, where only M6 runs horizontally, and global routing
# overflowed there.
utl::report [format "context column at x %.3f, bitmap columns at %.3f %.3f %.3f %.3f, band %.2f um" \
    $column_x $column_a $column_b $column_c $column_d $band]
if {[llength $stacked_contexts]} {
    utl::report [format "bank rows from y %.3f, context memories %s on column a from y %.3f, context column from y %.3f" \
        $block_y [join $stacked_contexts ", "] [expr {$block_y + $bank_rows * $height}] $column_y]
}

save_stage
