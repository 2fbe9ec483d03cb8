source $::env(KIT_TCL)
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

# CORNERS
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [set KIT_LIB_$corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $KIT_MACRO_LIB
}
set_mode func

# DESIGN
read_db $::env(RESULTS_DIR)/4_cts.odb
source $KIT_SETRC
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
add_shift_scenes
estimate_parasitics -placement
read_modes
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# The router ends with overflow where the edges still have free tracks
# (GRT-9010), so the congestion report is counted here, and any overflow
# stops the stage before detailed routing.
proc check_overflow {report} {
    set edges 0
    if {[file exists $report]} {
        set input [open $report]
        set edges [regexp -all -line {^violation type:} [read $input]]
        close $input
    }
    puts "route: $edges gcell edges over capacity"
    if {$edges} {
        error "route: global routing overflows, see $report"
    }
}

foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set congestion $reports/5_route_congestion.rpt
file delete -force $congestion
global_route -verbose -congestion_report_file $congestion
check_overflow $congestion
estimate_parasitics -global_routing
report_slack_figures global_route

# TIMING REPAIR
# Global routes move the wire estimates by a few ps either way. Only what
# now fails is repaired, in an incremental session of the global router.
# Setup repair changes the failing paths' cells alone. Hold misses that
# detailed routing leaves are the ECO stage's.
set setup_miss [expr {[worst_slack -max -corner SS] < 0}]
set hold_miss [expr {[worst_hold] < $::env(HOLD_MARGIN)}]
if {$setup_miss || $hold_miss} {
    global_route -start_incremental
    if {$setup_miss} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells
    }
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
    repair_design
    detailed_placement
    file delete -force $congestion
    global_route -end_incremental -congestion_report_file $congestion
    check_overflow $congestion
    estimate_parasitics -global_routing
    report_slack_figures global_route_repaired
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. It stays in the flow in case a later LEF adds them.
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $antennas antenna violations after global routing"

# PIN ACCESS
if {[info exists ::env(PIN_ACCESS)]} {
    source $::env(FLOW_DIR)/$::env(PIN_ACCESS)
}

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
# The kit has one set of extraction rules, which serves every scene.
set extract_options {}
if {[info exists ::env(EXTRACT_OPTIONS)]} {
    set extract_options $::env(EXTRACT_OPTIONS)
}
extract_parasitics -ext_model_file $KIT_RCX_RULES {*}$extract_options
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef

# REPORTS
report_wire_length -summary -detailed_route
report_clock_tree_figures route
report_slack_figures route
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/5_route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/5_route_hold.rpt
