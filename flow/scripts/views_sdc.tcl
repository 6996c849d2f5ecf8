# ==============================================================================
# views_sdc.tcl : mode constraints with their reference pins resolved
# ==============================================================================

source [file join [file dirname [info script]] route_common.tcl]

set mode $::env(VIEW_MODE)
set folder $::env(VIEW_DIR)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The three corners are loaded together, so that the register chosen as each
# clock's reference lies nearest the mean arrival at all of them.
define_corners ss tt ff
foreach {corner libraries} {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} {
    foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_IN)
foreach corner {ss tt ff} {
    read_spef -corner $corner $folder/sack_$corner.spef
}

set ::clock_tree_built 1
set source_file $::env(SACK_ROOT)/constraints/sack_$mode.sdc
read_sdc $source_file

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------
# The block's constraints take each port budget from the register nearest the
# clock's mean arrival, which the sign-off helper finds once the tree is
# built. The view names that register's clock pin instead, so that it reads
# in any SDC tool without the helper.
set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    if {[dict exists $references $clock]} {
        error "views_sdc.tcl: $clock has two reference pins"
    }
    set found [get_pins -quiet $label]
    if {[llength $found] != 1 || [sta::get_full_name [lindex $found 0]] ne [sta::get_full_name $::clock_arrival::chosen($key)]} {
        error "views_sdc.tcl: reference pin $label of $clock does not read back"
    }
    dict set references $clock $label
}

set stream [open $source_file]
set text [read $stream]
close $stream

set helper {^source /opt/signoff/sdc\.tcl\n}
set note "# Reference pins resolved on this layout by flow/scripts/views_sdc.tcl\n"
if {[regsub -line -all $helper $text $note text] != 1} {
    error "views_sdc.tcl: $source_file does not source the sign-off helper once"
}
dict for {clock label} $references {
    set call "\[at_mean_arrival $clock\]"
    set fixed "\[list -clock $clock -reference_pin \[get_pins {$label}\]\]"
    if {[string first $call $text] < 0} {
        error "views_sdc.tcl: $source_file has no $call"
    }
    set text [string map [list $call $fixed] $text]
}
if {[string first at_mean_arrival $text] >= 0} {
    error "views_sdc.tcl: $source_file calls at_mean_arrival for a clock without a register"
}

set stream [open $folder/sack_$mode.sdc w]
puts -nonewline $stream $text
close $stream
dict for {clock label} $references {
    puts "views_sdc.tcl: $mode, $clock from $label"
}
