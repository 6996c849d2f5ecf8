# ==============================================================================
# views_timing.tcl : Liberty and SPEF views at one corner
# ==============================================================================

source [file join [file dirname [info script]] route_common.tcl]

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/sack_$corner.spef
read_spef $folder/sack_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model is written without the ports' driving cell, which would otherwise
# be counted into every arc, clock latency included. It holds the functional
# mode, so the test pins keep their case analysis.
set constraints [open $::env(SACK_ROOT)/constraints/sack_func.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc [file join [file dirname $folder] objects sack_func_model_$corner.sdc]
file mkdir [file dirname $view_sdc]
set stream [open $view_sdc w]
puts -nonewline $stream $text
close $stream

set ::clock_tree_built 1
read_sdc $view_sdc
report_clock_slews
write_timing_model -library_name sack_$corner -cell_name sack $folder/sack_$corner.lib
