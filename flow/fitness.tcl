source $::env(KIT_TCL)
source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(ECO_DIR)/timing.tcl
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

# START
# The routed and filled base, read in this session only. Every result goes
# to the trial's own folder.
read_db $::env(START_DB)
set ::clock_tree_built 1
add_shift_scenes
read_spef $::env(START_SPEF)
read_modes
set out $::env(OUT_DIR)

# OBJECTS, SPARES AND CELLS OF THE CHANGE
set change_tag fitness
source $::env(FLOW_DIR)/spare_change.tcl

# MAPPING ORDER
# The load pipes' path comes first, since it has the least setup slack in
# the patched layout (port 2, then 1, then 0), followed by CONTROL[3], its
# read and the write data path. Within each group a cell follows the cells
# it connects to, so that it has a place to be near.
set order [list eco_answer_replay_2 eco_answer_replay_1 eco_answer_replay_0 eco_partial_off_buffer \
    eco_partial_off_load $control_flop eco_partial_off_inverter \
    eco_read_data3_or eco_read_control_bit3 eco_read_control_select \
    eco_read_control_address_low eco_read_control_address_high eco_read_control_state \
    eco_held_write_data3_load $held_flop eco_held_write_data3_inverter \
    eco_write_data3_load $bridge_flop $pin_flop {*}[lreverse $pin_cells]]
if {[lsort $order] ne [lsort [dict keys $cells]]} {
    error "fitness: the mapping order does not list every cell of the change once"
}
puts "fitness: [llength $order] cells in the change"

# MAPPING
set candidates {}
foreach name $order {
    dict set candidates $name [map_cell $name]
}

report_mapping $order $candidates

# CONES
# The changed cones as the patch reports them, with the spare registers
# in place of its new ones, at SS for setup and FF for hold in both modes.
set new_flops [lmap name [list $pin_flop $bridge_flop $held_flop $control_flop] { dict get $mapped $name }]
proc spare_pins {names pin} {
    lmap name $names { get_pins "$name/$pin" }
}

set trial_slacks {}
proc cone {stage label pins} {
    set slacks [list [worst_into $pins max SS] [worst_into $pins max shift_SS] \
        [worst_into $pins min FF] [worst_into $pins min shift_FF]]
    puts [format "fitness: %s %-34s %4d endpoints, setup SS %7s / %7s ps, hold FF %6s / %6s ps (func / shift)" \
        $stage $label [llength $pins] {*}$slacks]
    if {$stage eq "trial"} {
        foreach check {"setup SS" "setup shift_SS" "hold FF" "hold shift_FF"} slack $slacks {
            lappend ::trial_slacks "$label, $check" $slack
        }
    }
}

proc report_trial_cones {stage} {
    foreach port $::ports {
        set pipe "g_load\[$port\].u_load_pipe"
        cone $stage "port $port data and byte valids" \
            [concat [data_pins "$pipe.rsp_data\[*" D] [data_pins "$pipe.rsp_byte_valid\[*" D]]
        cone $stage "port $port status" [data_pins "$pipe.rsp_status\[*" D]
    }
    cone $stage "CONTROL" [concat [data_pins "u_regs.forward_off\$*" D] \
        [spare_pins [dict get $::mapped $::control_flop] D]]
    cone $stage "read data bit 3" [data_pins "u_regs.read_data\[3\]\$*" D]
    cone $stage "write data bit 3" [spare_pins [lmap name [list $::pin_flop $::bridge_flop $::held_flop] {
        dict get $::mapped $name }] D]
    cone $stage "scan inputs of the spare registers" [spare_pins $::new_flops SI]
}

# Worst path of one check in one scene, over every path group.
proc worst_path {stage kind scene} {
    with_output_to_variable text {
        report_checks -path_delay $kind -scene $scene -digits 1
    }
    set worst [list - - -]
    foreach path [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        if {[regexp {^(\S+)} $path -> from] && [regexp {Endpoint: (\S+)} $path -> to]
            && [regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
            if {[lindex $worst 0] eq "-" || $slack < [lindex $worst 0]} {
                set worst [list $slack $from $to]
            }
        }
    }
    lassign $worst slack from to
    puts [format "fitness: %s worst %s %-8s %7s ps from %s to %s" $stage \
        [expr {$kind eq "max" ? "setup" : "hold"}] $scene $slack $from $to]
    if {$stage eq "trial"} {
        lappend ::trial_slacks "worst [expr {$kind eq "max" ? "setup" : "hold"}] $scene" $slack
    }
}

proc report_worst {stage} {
    report_slack_figures fitness_$stage
    foreach {kind scene} {max SS max shift_SS min FF min shift_FF} {
        worst_path $stage $kind $scene
    }
}

puts "fitness: base"
report_trial_cones base
report_worst base

# WIRING
# Only pins are connected: the spares keep their places and masters, and
# the fill is left as it is. The global router follows in an incremental
# session.
source $KIT_SETRC
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
take_snapshot
global_route -start_incremental
wire_change $order

# ROUTING
# Only the nets whose pins changed, the function's and the tie nets that
# lost pins, lose their wires and are routed again.
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            incr length [$wire getLength]
        }
    }
    return $length
}

set changed [changed_nets]
set length_before [wire_length $changed]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "fitness: [llength $changed] nets routed again: [lsort [lmap net $changed { $net getName }]]"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set router_violations [detailed_route_num_drvs]
puts "fitness: $router_violations router violations"
set length_after [wire_length $changed]
puts [format "fitness: wire on the %d nets %.1f um before, %.1f um after, %.1f um added" [llength $changed] \
    [expr {$length_before / $um}] [expr {$length_after / $um}] [expr {($length_after - $length_before) / $um}]]

# RESULTS
# Written ahead of the extraction, which drops the router's patches. The
# netlist leaves out the fillers, which have no logic.
set fillers {}
foreach filler [lsearch -all -inline $KIT_FILL_CELLS FILLER*] {
    lappend fillers $filler [regsub {_R$} $filler _L]
}
write_db $out/trial.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/trial.v

# TIMING OF THE TRIAL
extract_parasitics -ext_model_file $KIT_RCX_RULES
write_spef $out/trial.spef
read_spef $out/trial.spef
puts "fitness: trial"
report_trial_cones trial
report_worst trial
report_check_types -max_slew -max_capacitance -max_fanout -violators

# VERDICT
# Every changed cone and the worst path of each check must have positive
# slack in the trial, with no router violation left.
set failures {}
if {$router_violations > 0} {
    lappend failures "$router_violations router violations"
}
foreach {check slack} $trial_slacks {
    if {$slack eq "-" || $slack <= 0} {
        lappend failures "$check slack $slack ps"
    }
}
if {[llength $failures]} {
    puts "fitness: FAIL [join $failures {; }]"
    exit 1
}
puts "fitness: PASS [expr {[llength $trial_slacks] / 2}] slacks positive, 0 router violations"
