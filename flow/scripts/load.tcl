# ==============================================================================
# load.tcl : opens a stage database for the flow scripts
# ==============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# ------------------------------------------------------------------------------
# Repairs on one thread
# ------------------------------------------------------------------------------
# At eight threads, the global-route stage of the 768-segment part gave two
# different results from one clock tree database in separate runs: the
# reported slack parted by 33 fs at one move of repair_timing, and two nets
# were then routed differently. On one thread it gave the common result in the
# same time. Every repair and parasitic estimate therefore runs on one thread,
# and routing and the rest keep the stage's count.
proc flow_serial {command args} {
    set count [thread_count]
    set_thread_count 1
    set failed [catch {uplevel 1 [list ::flow_threaded_$command {*}$args]} result options]
    set_thread_count $count
    return -options $options $result
}

foreach command {repair_design repair_timing estimate_parasitics} {
    if {[info commands ::flow_threaded_$command] eq ""} {
        rename ::$command ::flow_threaded_$command
        interp alias {} ::$command {} flow_serial $command
    }
}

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
