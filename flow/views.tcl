source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
file mkdir $views

# ABSTRACT
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef $views/$::env(DESIGN).lef
    exit
}

# CORNER
# Only one corner is loaded, because with several the fast model takes the
# slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib [set KIT_LIB_$corner] {
    read_liberty $lib
}
read_liberty $KIT_MACRO_LIB

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
