source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
file mkdir $views

# The writers open a file with a comment that names themselves. It is
# replaced by the make target's own line, so that a committed view equals
# the one built here.
proc replace_header {path open close} {
    set input [open $path]
    set text [read $input]
    close $input
    if {[regexp {^(#|/\*)[^\n]*generated-by[^\n]*\n} $text first]} {
        set text [string range $text [string length $first] end]
    }
    set output [open $path w]
    puts $output [join [list $open $::env(VIEW_HEADER) {*}$close] " "]
    puts -nonewline $output $text
    close $output
}

# ABSTRACT
# Each layer that the block uses is blocked over the whole die. Blocking
# only the shapes left 7 to 41% of M1 to M7 open, where a top router could
# pass between the block's wires.
if {$view eq "lef"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_NAME).lef
    replace_header $views/$::env(VIEW_NAME).lef "#" {}
    exit
}

# NETLIST WITH SUPPLIES
if {$view eq "netlist"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_verilog -include_pwr_gnd $views/$::env(VIEW_NAME).pg.v
    exit
}

# CORNER
# Only one corner is loaded, because with several the fast model takes the
# slow clock-to-output and hides hold at the top.
set corner $view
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
write_timing_model -library_name $::env(VIEW_NAME)_$corner $views/$::env(VIEW_NAME)_$corner.lib
replace_header $views/$::env(VIEW_NAME)_$corner.lib "/*" "*/"
