# ==============================================================================
# synth.tcl : stock synthesis, netlist free of machine paths
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# ------------------------------------------------------------------------------
# Machine paths
# ------------------------------------------------------------------------------
# Yosys gives its own map files (src attributes) and its compiler (title
# comment) by absolute path, and write_verilog has no option to leave them
# out. Every absolute path in an attribute or comment line is cut to its file
# name. Names and instance lines are left alone, and the sources already come
# relative to the project root.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set stream [open $netlist]
set lines [split [read $stream] \n]
close $stream

set cut 0
set out {}
foreach line $lines {
    if {[regexp {^\s*(\(\*.*\*\)|/\*.*\*/)\s*$} $line]} {
        set cut [expr {$cut + [regsub -all {(^|[\s"|(])/([^\s"|:/*]+/)+} $line {\1} line]}]
    }
    lappend out $line
}

set stream [open $netlist w]
puts -nonewline $stream [join $out \n]
close $stream
puts "synth.tcl: $cut absolute paths cut to their file name in $netlist"
