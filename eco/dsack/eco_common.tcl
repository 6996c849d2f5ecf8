# ==============================================================================
# eco_common.tcl : incremental route and extraction of the D-SACK ECO scripts
# ==============================================================================

# eco_route DRC_REPORT ROUTE_ERROR_TEXT
#
# Routes the nets that lost their wires, keeping every other wire. The clock
# nets carry the tree's double-spacing rule. Read back from the routed base
# database, the router counted 818 spacing violations on M1 and M2 between
# those nets' pin vias and the supply rails, which the base route had
# accepted at pin access (the unchanged base database gave the same 818 after
# iteration 0, and 0 with the rule lifted). In its repair passes it then
# ripped up the nets around them until it stopped at a pin without an access
# point (DRT-1231). The rule is therefore lifted for the route and put back
# after it: the clock wires are not drawn again, and new wires keep the
# default spacing to them. Returns the router's violation count.
proc eco_route {drc_report what} {
    set block [ord::get_db_block]
    set_routing_layers -signal M2-M7
    set ndr_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ndr_nets $net $rule
            $net setNonDefaultRule NULL
        }
    }
    utl::report "double-spacing rule lifted from [expr {[llength $ndr_nets] / 2}] nets for the route"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    foreach {net rule} $ndr_nets {
        $net setNonDefaultRule $rule
    }
    if {![design_is_routed]} {
        utl::error FLW 186 "the design has unrouted nets after $what"
    }
    global_connect
    return $violations
}

# eco_extract SPEF
#
# Extraction rewrites the wires that it measures, so it runs only after the
# database is written. Both timing corners read the one set of parasitics.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}
