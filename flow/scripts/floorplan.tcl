# ==============================================================================
# floorplan.tcl : core outline from the synthesised area
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
load_stage 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Synthesised area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The margin is 5 x 0.432 um (8 sites, 9 M5 tracks) by 8 rows (45 M4 tracks),
# so the core starts on every grid that the macros and pins use.
set utilisation 0.48
set aspect      1.5
set x_step      0.054
set y_step      0.27
set margin      2.16

# The die, not the core, is 1.5 times as tall as it is wide, so the core
# solves w (aspect w + (aspect - 1) 2 margin) = area. Its height is then
# rounded up to the next row, which moves the die's ratio by 0.15 % at most.
proc outline_height {width} {
    global aspect margin y_step
    return [expr {ceil(($aspect * ($width + 2 * $margin) - 2 * $margin) / $y_step - 1e-9) * $y_step}]
}

set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set extra     [expr {($aspect - 1.0) * 2 * $margin}]
set width     [expr {(sqrt($extra * $extra + 4 * $aspect * $core_area) - $extra) / (2 * $aspect)}]
set width     [expr {ceil($width / $x_step - 1e-9) * $x_step}]
set height    [outline_height $width]

# The specification caps the die at 22,170 um2 (18,560 um2 for the 768-segment
# part). The netlist restructured for the 1 GHz grade would exceed it at 48 %,
# so the core is then the largest on the grid, at the same die ratio, whose
# die stays within the cap.
set die_limit [flow_setting SACK_DIE_LIMIT_UM2 22170.0]
while {($width + 2 * $margin) * ($height + 2 * $margin) > $die_limit} {
    set width  [expr {$width - $x_step}]
    set height [outline_height $width]
}

set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_x $die_y] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Record of the sizing
odb::dbDoubleProperty_create $block sack_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block sack_macro_area_um2 $macro_area

utl::report [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f %% used), die %.3f x %.3f um (ratio %.4f)" \
    $cell_area $macro_area $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] $die_x $die_y [expr {$die_y / $die_x}]]

save_stage
