source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# CORNERS
# Setup is judged at the slow corner and hold at the fast one, in the
# functional mode. A routed layout comes with its extracted wires and its
# clock tree, a placed one with wires estimated from the placement.
define_corners SS FF
foreach lib $KIT_LIB_SS {
    read_liberty -corner SS $lib
}
foreach lib $KIT_LIB_FF {
    read_liberty -corner FF $lib
}
read_liberty -corner SS $KIT_MACRO_LIB
read_liberty -corner FF $KIT_MACRO_LIB

# DESIGN
read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $KIT_MACRO_LEF
read_def $::env(DEF_FILE)
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $KIT_SETRC
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef -corner SS $::env(SPEF_FILE)
    read_spef -corner FF $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# SLACK
set setup [worst_slack -max -corner SS]
set hold  [worst_slack -min -corner FF]
report_checks -path_delay max -corner SS -group_path_count 5 -digits 1
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1

# Items carry the product's sign-off name, as sign-off's own keys do.
set name [expr {[info exists ::env(SIGNOFF_NAME)] ? $::env(SIGNOFF_NAME) : "sfc"}]

# PENDING ITEMS
# A miss passes only while signoff/pending lists it, under the keys that
# sign-off gives its slack items.
set pending {}
if {[file exists signoff/pending]} {
    set input [open signoff/pending]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $input
}

proc listed {item} {
    foreach key $::pending {
        if {[string match $key $item]} {
            return 1
        }
    }
    return 0
}

set failed 0
foreach {item slack} [list $name:slack:setup/func/SS $setup $name:slack:hold/func/FF $hold] {
    set verdict PASS
    if {$slack < 0} {
        set verdict [expr {[listed $item] ? "OPEN" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "check_slack: %s %s %.1f ps" $verdict $item $slack]
}
exit [expr {$failed ? 1 : 0}]
