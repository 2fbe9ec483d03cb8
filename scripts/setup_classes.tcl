source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# One corner, SS, with the routed layout's own extraction and propagated
# clocks: every setup endpoint of the functional mode whose slack is under
# SLACK_MAX ps, with its worst path's start and end, for the classes that
# scripts/setup_classes.py counts.
foreach lib $KIT_LIB_SS {
    read_liberty $lib
}
read_liberty $KIT_MACRO_LIB
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $KIT_SETRC
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

puts [format "setup_classes: worst %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_MAX) -format end > $::env(OUT_FILE).end
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_MAX) -format summary > $::env(OUT_FILE)
