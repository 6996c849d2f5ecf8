# ==============================================================================
# old_outline.tcl : copy of a database on an earlier die
# ==============================================================================

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(OLD_DIE_UM) width height
$block setDieArea [odb::new_Rect 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
utl::report [format "die set to %.3f x %.3f um" $width $height]

write_db $::env(STAGE_OUT)
