source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# Hold at FF into the partial-tag array's registers, with the routed
# layout's extraction and propagated clocks, in the mode of SDC_FILE: the
# worst path into the array and the number of array endpoints within
# MARGIN ps of failing.
foreach lib $KIT_LIB_FF {
    read_liberty $lib
}
read_liberty $KIT_MACRO_LIB
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $KIT_SETRC
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set array [get_cells -filter "is_sequential == true" {u_tag_array.*}]
puts "array_hold: [llength $array] array registers"
report_checks -path_delay min -to $array -group_path_count 1 -fields {slew cap} -digits 1
set paths [find_timing_paths -path_delay min -to $array -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(MARGIN)]
set worst [get_property [lindex [find_timing_paths -path_delay min -to $array] 0] slack]
puts [format "array_hold: worst %.1f ps into the array (%s), %d endpoints under %s ps" \
    $worst [file tail $::env(SDC_FILE)] [llength $paths] $::env(MARGIN)]
