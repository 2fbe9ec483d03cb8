source $::env(KIT_TCL)
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

# CORNERS
# Setup is repaired at SS and hold at SS and FF. TT is loaded for the clock
# slew limit, which holds at the typical corner.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [set KIT_LIB_$corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $KIT_MACRO_LIB
}
set_mode func

# DESIGN
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $KIT_SETRC
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# PORT BUFFERS
# Sign-off wants a buffer or inverter between every port and the logic.
# The scan stitch and the reset synchronizers leave some ports on a flop
# pin, so each of those gets a buffer of its own here, and repairs keep it.
proc is_repeater {master} {
    regexp {^(BUF|HB|INV|CKINV)} $master
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$port getName] in $clock_ports} continue
    set bare 0
    foreach pin [$net getITerms] {
        set master [[[$pin getInst] getMaster] getName]
        if {([$port getIoType] eq "INPUT" || [$pin isOutputSignal]) && ![is_repeater $master]} {
            set bare 1
        }
    }
    if {!$bare} continue
    if {[$port getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -buffer_name portbuf -net_name portnet
    } else {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports [$port getName]] \
            -buffer_name portbuf -net_name portnet
    }
    incr port_buffers
}
set_opt_config -keep_port_buffers 1
puts "cts: $port_buffers ports buffered"

# MACRO CLOCK PINS
# The register files come off the clock before the tree is built, or the
# builder gives them a tree of their own that clocks them well ahead of
# their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $::env(MACRO_CLOCK_PINS) {
        set pin [$inst findITerm $name]
        dict lappend macro_clocks [[$pin getNet] getName] $pin
        $pin disconnect
    }
}

# CLOCK TREE
clock_tree_synthesis \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -apply_ndr $::env(CTS_NDR)
report_cts
estimate_parasitics -placement

# MACRO LEAVES
# Each macro gets a leaf buffer of its own beside its clock pins. The
# ungated tree lies 30 to 100 um from the band, so a feed buffer stands
# beside the tree net and drives the long wire to the leaf, and the tree
# net sees one small input more. The nets nearest the macro are tried in
# turn, and the one that brings the macro pins closest to the registers'
# mean arrival at SS, without coming early, is kept. A try that pushes the
# TT slew at the macro pins or at the net's own loads past MACRO_TAP_SLEW
# is refused.
proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc tap_cost {offset} {
    expr {$offset < 0 ? -3.0 * $offset : $offset}
}

proc load_pins {net} {
    lmap pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
    }
}

set dbu [$block getDbUnitsPerMicron]
set hung 0

# The places kept free beside the clock pins are freed for the leaves.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
dict for {root pins} $macro_clocks {
    set tap_nets {}
    set registers {}
    set queue [list [list [$block findNet $root] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gated
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $gated]
            } elseif {[string match ICG* $master]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers "[$inst getName]/[[$load getMTerm] getName]"
            }
        }
        if {!$gated} {
            dict set tap_nets $net [mean [lmap pin [load_pins $net] { late_arrival $pin }]]
        }
    }
    set register_mean [mean [lmap pin $registers { late_arrival $pin }]]
    puts [format "cts: %s registers at %.1f ps, %d ungated nets" $root $register_mean [dict size $tap_nets]]

    set macros {}
    foreach pin $pins {
        dict lappend macros [$pin getInst] $pin
    }
    dict for {macro macro_pins} $macros {
        set macro_name [$macro getName]
        set clock_pin "$macro_name/[[[lindex $macro_pins 0] getMTerm] getName]"
        set box [[lindex $macro_pins 0] getBBox]
        set macro_box [$macro getBBox]
        set side [expr {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
        set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Each net is reached at its pin nearest the macro. Only nets that
        # come early enough for the feed, wire and leaf to catch up are
        # tried.
        set nearby {}
        dict for {net arrival} $tap_nets {
            set lead [expr {$register_mean - $arrival}]
            if {$lead < $::env(MACRO_STAGE_MIN) || $lead > $::env(MACRO_STAGE_MAX)} continue
            set closest ""
            foreach pin [$net getITerms] {
                lassign [[$pin getInst] getLocation] pin_x pin_y
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$closest eq "" || $distance < [lindex $closest 1]} {
                    set closest [list $net $distance $pin_x $pin_y]
                }
            }
            lappend nearby $closest
        }
        set nearby [lrange [lsort -integer -index 1 $nearby] 0 [expr {$::env(MACRO_TAP_TRIES) - 1}]]

        foreach pin $macro_pins {
            $pin connect [lindex $nearby 0 0]
        }
        set leaf [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
            -load_pins [lmap pin $macro_pins { string cat $macro_name / [[$pin getMTerm] getName] }] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_macro -net_name clknet_macro]
        set feed [insert_buffer -buffer_cell $::env(MACRO_FEED_BUFFER) \
            -load_pins [list [get_full_name $leaf]/A] \
            -buffer_name clkbuf_macro_feed -net_name clknet_macro_feed]
        set feed_inst [$block findInst [get_full_name $feed]]
        set input [$feed_inst findITerm A]

        set best ""
        foreach candidate $nearby {
            lassign $candidate net distance pin_x pin_y
            $input disconnect
            $input connect $net
            $feed_inst setLocation $pin_x $pin_y
            estimate_parasitics -placement
            set offset [expr {[late_arrival $clock_pin] - $register_mean}]
            if {[lindex [worst_slew [concat [load_pins $net] $clock_pin] TT] 0] > $::env(MACRO_TAP_SLEW)} continue
            if {$best eq "" || [tap_cost $offset] < [tap_cost [lindex $best 1]]} {
                set best [list $candidate $offset]
            }
        }
        if {$best eq ""} {
            error "cts: no tree net within reach of $macro_name keeps its slew"
        }
        lassign $best candidate offset
        lassign $candidate net distance pin_x pin_y
        $input disconnect
        $input connect $net
        $feed_inst setLocation $pin_x $pin_y
        set_dont_touch [list $leaf $feed]
        puts [format "cts: %s fed from %s, %.1f um away, %+.1f ps from the registers" \
            $macro_name [$net getName] [expr {double($distance) / $dbu}] $offset]
        incr hung
    }
}

# CLOCK BALANCE
# In shift both clocks come from the tester in one phase, so paths from the
# APB registers into the core domain and to the scan outputs have a hold
# check there. The APB tree is far shorter than the core tree, so a chain
# of buffers at its root delays it until its registers arrive with the
# core registers at SS.
proc clock_mean {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins [get_full_name $pin]
        }
    }
    mean [lmap pin $pins { late_arrival $pin }]
}

lassign $::env(CLOCK_BALANCE) delayed reference
set root [[$block findBTerm [get_full_name [get_property [get_clocks $delayed] sources]]] getNet]
set target [clock_mean $reference]
set chain 0
while {[set gap [expr {$target - [clock_mean $delayed]}]] > $::env(CLOCK_BALANCE_STEP) / 2.0 && $chain < 40} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$root getName] \
        -buffer_name clkbuf_delay -net_name clknet_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr chain
}
puts [format "cts: %s delayed by %d buffers, %+.1f ps from %s at SS" $delayed $chain [expr {-$gap}] $reference]

detailed_placement
estimate_parasitics -placement
report_clock_tree_figures cts_tree

# PORT BUDGETS AND SHIFT MODE
# The SDC is read again now that the tree stands, so that port delays
# count from the mean arrival at the registers, and the shift mode joins.
set ::clock_tree_built 1
add_shift_scenes
estimate_parasitics -placement
read_modes

# TIMING REPAIR
# The delay cells (HB*xp67) are freed for hold repair only. A weak delay
# cell can end up driving several macro pins past their slew limit, so
# repair_design follows the hold repair.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_tree_figures cts
report_slack_figures cts
puts [format "cts: %d cells added, %d macro leaf buffers" [expr {[llength [$block getInsts]] - $cells_before}] $hung]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt

# RESULTS
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
