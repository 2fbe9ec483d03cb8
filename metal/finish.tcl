source $::env(KIT_TCL)
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/timing.tcl
source $::env(METAL_DIR)/timing.tcl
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
read_db $::env(RESULTS_DIR)/2_wire.odb
set reports $::env(REPORTS_DIR)
check_placement -verbose

# RESULTS
# The rows are the base's, fill included. The netlist leaves out the
# fillers, which have no logic.
set fillers {}
foreach filler [lsearch -all -inline $KIT_FILL_CELLS FILLER*] {
    lappend fillers $filler [regsub {_R$} $filler _L]
}
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fillers $::env(RESULTS_DIR)/final.v

# CHECKS
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
puts "finish: [detailed_route_num_drvs] router violations after the wiring"
puts "finish: [check_antennas -report_file $reports/6_final_antenna.rpt] antenna violations"

# PARASITICS
extract_parasitics -ext_model_file $KIT_RCX_RULES
write_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
add_shift_scenes
read_spef $::env(RESULTS_DIR)/6_final.spef
read_modes

# CHANGED CONES
# The spares that hold the change's registers, from the wiring stage's map.
set mapped {}
set spares {}
set input [open $::env(MAPPING)]
foreach line [split [read $input] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "spare,*" $line]} continue
    lassign [split $line ,] spare master cluster clock function does
    dict set mapped $does $spare
    dict set spares $spare inst [must_inst $spare]
}
close $input
puts "finish: [dict size $mapped] cells of the change read from the map"
report_hold_first final
report_metal_cones final $mapped

# REPORTS
report_design_area
report_clock_tree_figures finish
report_slack_figures finish
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.rpt
