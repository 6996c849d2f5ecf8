# ==============================================================================
# load.tcl : opens a stage database for the flow scripts
# ==============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Setting of a derivative part from its flow settings, or the base's value
proc flow_setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc load_stage {{timing 1}} {
    if {$timing} {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
    }
    read_db $::env(STAGE_IN)
    if {$timing} {
        # Scan enable and test mode stay free, as the SDC explains.
        set ::flow_free_test_pins 1
        read_sdc $::env(SACK_ROOT)/constraints/sack_func.sdc
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_dont_use $::env(DONT_USE_CELLS)
    }
}

proc save_stage {} {
    write_db $::env(STAGE_OUT)
}
