source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# The placed layout at SS with ideal clocks and parasitics estimated from
# placement, as the placement stage times it.
foreach lib $KIT_LIB_SS {
    read_liberty $lib
}
read_liberty $KIT_MACRO_LIB
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $KIT_SETRC
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

puts [format "setup_classes: worst %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_MAX) -format summary > $::env(OUT_FILE)

# NAMED PATHS
# The load's array read in stage 1, from the one-hot set select through the
# array's read mux into the stage 2 registers, and the store's victim
# choice in S1, from the set of the store through the taken-bit read to the
# array's clock-gate enables and to the tag macros' write masks.
proc worst_path {name from to} {
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {![llength $paths]} {
        puts "setup_classes: $name no path"
        return
    }
    set path [lindex $paths 0]
    puts [format "setup_classes: %s worst %.1f ps, %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1 \
        >> $::env(OUT_FILE).paths
}

file delete $::env(OUT_FILE).paths
set load_select [get_cells *u_load_pipe.l1_set_select*]
set store_set [get_cells *u_store_port.s1_addr*]
worst_path "array read (l1 set select to l2)" $load_select [get_cells *u_load_pipe.l2_*]
worst_path "victim choice to array gate enables" $store_set [get_pins u_tag_array.*u_gate.u_icg/ENA]
worst_path "victim choice to tag macro write masks" $store_set [get_pins *u_tag.u_macro/wmask_in*]
worst_path "any start to array gate enables" [all_registers] [get_pins u_tag_array.*u_gate.u_icg/ENA]
