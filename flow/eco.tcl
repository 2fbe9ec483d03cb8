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
read_db $::env(RESULTS_DIR)/5_route.odb
source $KIT_SETRC
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# PARASITICS
# ECO_SPEF can name sign-off's own extraction in place of the route stage's.
set spef $::env(RESULTS_DIR)/5_route.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set spef $::env(ECO_SPEF)
}
set ::clock_tree_built 1
add_shift_scenes
read_spef $spef
read_modes
report_slack_figures eco_start

# MISSES
set setup_miss [expr {[worst_slack -max -corner SS] < $::env(ECO_SETUP_MARGIN)}]
set hold_miss [expr {[worst_hold] < $::env(ECO_HOLD_MARGIN)}]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_miss [regexp {VIOLATED} $limits]
if {!$setup_miss && !$hold_miss && !$limit_miss} {
    puts "eco: nothing fails, the routed database goes on unchanged"
    write_db $::env(RESULTS_DIR)/6_eco.odb
    exit
}
puts "eco: setup miss $setup_miss, hold miss $hold_miss, limit miss $limit_miss"

# SNAPSHOT
# Every instance's master and place, and every net's pins, so that the
# touched nets can be found after the repair.
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
global_route -start_incremental
if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells -skip_cell_moves
}
if {$hold_miss} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
    set_dont_use $::env(HOLD_CELLS)
}
repair_design

# LEGALIZING
# Cells that kept their master are locked, so that only new cells and
# those that changed size move.
set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr resized
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, loses its
# wires and is routed again.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set fresh [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$fresh} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            set name [$inst getName]
            if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
                || [dict get $masters $name] ne [[$inst getMaster] getName]} {
                set fresh 1
                break
            }
        }
    }
    if {$fresh} {
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "eco: $added cells added, $resized resized, [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] router violations"

# RESULTS
write_db $::env(RESULTS_DIR)/6_eco.odb

# REPORTS
set extract_options {}
if {[info exists ::env(EXTRACT_OPTIONS)]} {
    set extract_options $::env(EXTRACT_OPTIONS)
}
extract_parasitics -ext_model_file $KIT_RCX_RULES {*}$extract_options
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
report_slack_figures eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
