source $::env(KIT_TCL)
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)

# DESIGN
foreach lib $KIT_LIB_SS {
    read_liberty $lib
}
read_liberty $KIT_MACRO_LIB
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $KIT_SETRC
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASR* DHL* DLL*}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

# The channel blockages only steer global placement. They go now, so that
# repair and later the hold buffers of the macro inputs can use the channels.
# Hard blockages, the places kept for the macro clock leaves, stay until the
# clock tree stage.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SPARE CELLS
# Only a product that carries spare cells names the stage's script; its
# flops are then stitched with the rest.
if {[info exists ::env(SPARE_SCRIPT)]} {
    source $::env(SPARE_SCRIPT)
    spare_insert
}

# SCAN CHAINS
scan_stitch_chains $::env(SCAN_CHAINS) scan_in scan_out
global_connect

# ELECTRICAL REPAIR
# scan_en reaches every scan flop and clock gate, so this also builds its
# buffer tree.
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# The store write path runs from the window pointers through the victim
# choice to the write masks of all eighteen band macros. Timing-driven
# placement alone leaves it about 125 ps short on a single long net, so
# setup is repaired here rather than left to the clock tree stage.
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
if {[info exists ::env(SPARE_SCRIPT)]} {
    spare_report
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths by stage of the load pipeline: the set read from the array
# into the L2 registers, the data and tag macro reads into the byte mux,
# the store write into the macros, and the core-clock ports.
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -to [get_cells *u_load_pipe.l2_*] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_l1_array.rpt
report_checks -path_delay max -through [get_pins *u_load_pipe*/rdata_out*] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_l2_macro.rpt
report_checks -path_delay max -to [get_pins */w*_in*] -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_store_write.rpt
report_checks -path_delay max -from [get_ports {ld* st* cmt_* ret* sq_*}] -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_inputs.rpt
report_checks -path_delay max -to [get_ports {rsp* rex* sfc_ready}] -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_outputs.rpt

# RESULTS
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
