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
read_db $::env(RESULTS_DIR)/6_eco.odb
set reports $::env(REPORTS_DIR)

# FILL
# The kit's decap cells carry M1 shapes that can break spacing to wires
# already routed, so only the plain fillers go in after routing. A gap
# takes fillers of its neighbours' threshold implant, so the LVT twin of
# each RVT filler is added.
set fillers {}
foreach filler [lsearch -all -inline $KIT_FILL_CELLS FILLER*] {
    lappend fillers $filler [regsub {_R$} $filler _L]
}
filler_placement $fillers
check_placement -verbose
global_connect

# RESULTS
# Written ahead of the extraction, which drops the router's patches. The
# netlist leaves out the fillers, which have no logic.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/final.v

# CHECKS
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "finish: [detailed_route_num_drvs] router violations after fill"
puts "finish: [check_antennas -report_file $reports/6_final_antenna.rpt] antenna violations"

# PARASITICS
set extract_options {}
if {[info exists ::env(EXTRACT_OPTIONS)]} {
    set extract_options $::env(EXTRACT_OPTIONS)
}
extract_parasitics -ext_model_file $KIT_RCX_RULES {*}$extract_options
write_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
add_shift_scenes
read_spef $::env(RESULTS_DIR)/6_final.spef
read_modes

# REPORTS
report_design_area
report_wire_length -summary -detailed_route
report_clock_tree_figures finish
report_slack_figures finish
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.rpt
