source $::env(KIT_TCL)
source $::env(FLOW_DIR)/report.tcl
set_thread_count $::env(THREADS)

# CORNERS
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [set KIT_LIB_$corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $KIT_MACRO_LIB
}

# DESIGN
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $KIT_SETRC
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# No -allow_congestion: a route that ends with overflow stops the stage,
# so detailed routing never starts on an overflowing design.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_slack_figures global_route

# TIMING REPAIR
# Global routes move the wire estimates by a few ps either way. Only what
# now fails is repaired, in an incremental session of the global router.
set setup_miss [expr {[worst_slack -max -corner SS] < 0}]
set hold_miss [expr {min([worst_slack -min -corner SS], [worst_slack -min -corner FF]) < $::env(HOLD_MARGIN)}]
if {$setup_miss || $hold_miss} {
    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
    repair_design
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt
    estimate_parasitics -global_routing
    report_slack_figures global_route_repaired
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. It stays in the flow in case a later LEF adds them.
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations after global routing"

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
puts "route: $markers router violations"
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# RESULTS
# Written ahead of the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
extract_parasitics -ext_model_file $KIT_RCX_RULES
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {SS TT FF} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

# REPORTS
report_wire_length -summary -detailed_route
report_clock_tree_figures route
report_slack_figures route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/5_route_hold.rpt
