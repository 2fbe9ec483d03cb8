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

# START
# The spare-cell base's routed and filled database, as make rebuilds it.
read_db $::env(START_DB)
set ::clock_tree_built 1
add_shift_scenes
read_spef $::env(START_SPEF)
read_modes
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# PARTIAL_OFF
# The objects, the spares and the cells of CONTROL[3] as the fitness trial
# takes them from the netlist patch of sfc_eco1.
set change_tag metal
source $::env(FLOW_DIR)/spare_change.tcl

# FLAG_ALL, WRITE DATA BIT 4
# Bit 3's path again: bit 2's port buffer and hold cell, the bridge's
# capture and held copy on clk_apb, the core side's held copy on clk_core.
set pin_flop4 "u_apb_bridge.write_data_pin\[4\]"
set bridge_flop4 "u_apb_bridge.write_data\[4\]"
set held_flop4 "u_regs.held_write_data\[4\]"
set control_flop4 "u_regs.flag_all"

set source [list net [[[block] findBTerm {apb_pwdata[4]}] getNet]]
set pin_cells4 {}
foreach inst $path {
    set name eco_write_data_pin4_[llength $pin_cells4]
    cell $name [master_name $inst] $name [list A $source]
    lappend pin_cells4 $name
    set source [list cell $name]
}
cell $pin_flop4 $flop_master "" [list D $source] clock [clock_root [pin_net $pin_data2 CLK]]

cell eco_write_data4_load [master_name $bridge_gate] eco_write_data4_next [copied_inputs $bridge_gate [dict create \
    [[pin_net $bridge_data2 QN] getName] [list cell $bridge_flop4] \
    [[pin_net $pin_data2 QN] getName] [list cell $pin_flop4]]]
cell $bridge_flop4 $flop_master "" {D {cell eco_write_data4_load}} clock [clock_root [pin_net $bridge_data2 CLK]]

cell eco_held_write_data4_load [master_name $held_gate] eco_held_write_data4_next [copied_inputs $held_gate [dict create \
    [[pin_net $held_data2 QN] getName] [list cell $held_flop4] \
    [[pin_net $bridge_data2 QN] getName] [list cell $bridge_flop4]]]
cell $held_flop4 $flop_master "" {D {cell eco_held_write_data4_load}} clock [clock_root [pin_net $held_data2 CLK]]

# FLAG_ALL, CONTROL[4]
# Loaded and held as CONTROL[0] and CONTROL[3], with the same reset term.
cell eco_flag_all_inverter INVx2_ASAP7_75t_R eco_flag_all [list A [list cell $control_flop4]]
cell eco_held_write_data4_inverter INVx1_ASAP7_75t_R eco_held_write_data4 [list A [list cell $held_flop4]]
cell eco_flag_all_load [master_name $control_gate] eco_flag_all_next [copied_inputs $control_gate [dict create \
    [$control_hold getName] {cell eco_flag_all_inverter} \
    [$control_data getName] {cell eco_held_write_data4_inverter}]]
cell $control_flop4 $flop_master "" {D {cell eco_flag_all_load}} clock [clock_root [pin_net $forward_off CLK]]

# FLAG_ALL, CONTROL READ
# One term at read_data[4]'s input, on bit 3's CONTROL select.
set read_data4 [register "u_regs.read_data\[4\]"]
cell eco_read_control_bit4 AND4x1_ASAP7_75t_R eco_read_control_bit4 [list \
    A {cell eco_read_control_select} B {cell eco_read_control_state} \
    C {cell eco_flag_all_inverter} D [list net $reset_net]]
cell eco_read_data4_or OR2x2_ASAP7_75t_R eco_read_data4_next [list \
    A [list net [pin_net $read_data4 D]] B {cell eco_read_control_bit4}] loads [list [$read_data4 findITerm D]]

# FLAG_ALL, FLAG REGISTERS
# The flag register's next value is the base's, ORed with FLAG_ALL and the
# check's span and valid terms. The valid term is the base's own: the one
# gate that takes check_valid's output, NOR of it and the core reset.
# FLAG_ALL reaches the filter inverted, from the register's output through
# a strong buffer placed at the register.
cell eco_flag_all_buffer BUFx12f_ASAP7_75t_R eco_flag_all_filter [list A [list cell $control_flop4]] \
    anchor source strong 1
set valid_reset ""
foreach port $ports {
    set flag [register "u_commit_filter.rex_flag\[$port\]"]
    set valid [register "u_commit_filter.check_valid\[$port\]"]
    set span [register "u_commit_filter.check_span\[$port\]"]

    set gates {}
    foreach iterm [[pin_net $valid QN] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1 || ![string match NOR2x* [master_name [lindex $gates 0]]]} {
        error "metal: check_valid\[$port\] feeds [lmap gate $gates { master_name $gate }], not one NOR2"
    }
    set valid_gate [lindex $gates 0]
    set other [lsearch -all -inline -not [input_nets $valid_gate] [[pin_net $valid QN] getName]]
    if {[llength $other] != 1} {
        error "metal: [$valid_gate getName] has no second input"
    }
    if {$valid_reset eq ""} {
        set valid_reset [lindex $other 0]
    } elseif {[lindex $other 0] ne $valid_reset} {
        error "metal: port $port's valid term takes [lindex $other 0], port 0's $valid_reset"
    }
    set valid_net [pin_net $valid_gate Y]
    set flag_gate [driver_inst [pin_net $flag D]]
    if {[[pin_net $valid_gate Y] getName] ni [input_nets $flag_gate]} {
        error "metal: the valid term [$valid_net getName] does not reach rex_flag\[$port\]'s gate [$flag_gate getName]"
    }
    puts [format "metal: port %d: flag register %s after %s (%s), valid term %s from %s (%s) with %s, span %s" \
        $port [$flag getName] [$flag_gate getName] [master_name $flag_gate] [$valid_net getName] \
        [$valid_gate getName] [master_name $valid_gate] $valid_reset [[pin_net $span QN] getName]]

    cell eco_flag_all_span_$port NOR2x1_ASAP7_75t_R eco_flag_all_span_$port [list \
        A [list net [pin_net $span QN]] B {cell eco_flag_all_buffer}]
    cell eco_flag_all_gate_$port AO21x2_ASAP7_75t_R eco_flag_all_next_$port [list \
        A1 [list cell eco_flag_all_span_$port] A2 [list net $valid_net] B [list net [pin_net $flag D]]] \
        loads [list [$flag findITerm D]]
}

# The core reset term of the valid gates must be the one of the CONTROL
# load gates, or FLAG_ALL and the flags would leave reset apart.
puts "metal: valid gates' reset term $valid_reset, CONTROL load gates' [$reset_net getName]"

# MAPPING ORDER
# The cells ahead of registers with the least setup slack come first: the
# load pipes' answer gates and the flag registers' gates, each followed by
# the gate that feeds it. CONTROL[3] and CONTROL[4] follow with their
# buffers to the pipes and the filter, each placed at its source, and then
# the CONTROL read and the write data paths of both bits.
dict set cells eco_partial_off_buffer anchor source
dict set cells eco_partial_off_buffer strong 1
set order [list eco_answer_replay_2 eco_answer_replay_1 eco_answer_replay_0 \
    eco_flag_all_gate_0 eco_flag_all_gate_1 eco_flag_all_gate_2 \
    eco_flag_all_span_0 eco_flag_all_span_1 eco_flag_all_span_2 \
    eco_partial_off_load $control_flop eco_partial_off_inverter eco_partial_off_buffer \
    eco_flag_all_load $control_flop4 eco_flag_all_inverter eco_flag_all_buffer \
    eco_read_data3_or eco_read_control_bit3 eco_read_control_select \
    eco_read_control_address_low eco_read_control_address_high eco_read_control_state \
    eco_read_data4_or eco_read_control_bit4 \
    eco_held_write_data3_load $held_flop eco_held_write_data3_inverter \
    eco_held_write_data4_load $held_flop4 eco_held_write_data4_inverter \
    eco_write_data3_load $bridge_flop $pin_flop {*}[lreverse $pin_cells] \
    eco_write_data4_load $bridge_flop4 $pin_flop4 {*}[lreverse $pin_cells4]]
if {[lsort $order] ne [lsort [dict keys $cells]]} {
    error "metal: the mapping order does not list every cell of the change once"
}
puts "metal: [llength $order] cells in the change"

# RESERVED SPARES
# Spares kept out of the mapping, each with its reason in the make file.
set reserved [split $::env(RESERVED_SPARES)]
foreach spare $reserved {
    if {![dict exists $spares $spare] || ![dict get $spares $spare free]} {
        error "metal: reserved spare $spare is not a free spare"
    }
}

# MAPPING
set candidates {}
foreach name $order {
    dict set candidates $name [map_cell $name]
}
report_mapping $order $candidates

# Registers of the change and the spares that hold them, for the
# equivalence name map and the hand-off's spare map.
set registers [list $pin_flop $bridge_flop $held_flop $control_flop $pin_flop4 $bridge_flop4 $held_flop4 $control_flop4]
set output [open $results/mapping.csv w]
puts $output "# Generated by make wire from the spare-cell base's routed database."
puts $output "spare,master,cluster,clock,function,does"
foreach name $order {
    set info [dict get $spares [dict get $mapped $name]]
    puts $output [join [list [dict get $mapped $name] [dict get $info master] [dict get $info cluster] \
        [dict get $info clock] [dict get $info function] $name] ,]
}
close $output
set counts {}
foreach name $order {
    set info [dict get $spares [dict get $mapped $name]]
    set kind [dict get $info kind]
    if {[dict get $info clock] ne ""} {
        set kind "$kind on [dict get $info clock]"
    }
    dict incr counts $kind
}
dict for {kind count} $counts {
    puts "metal: used $count $kind"
}

# BASE TIMING
puts "metal: base"
report_hold_first base
report_metal_cones base $mapped
if {[info exists ::env(MAP_ONLY)] && $::env(MAP_ONLY)} {
    puts "metal: mapping only"
    exit 0
}

# WIRING
# The global router follows the edit in an incremental session.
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
puts "metal: [llength $changed] nets routed again: [lsort [lmap net $changed { $net getName }]]"
global_route -end_incremental -congestion_report_file $reports/2_wire_congestion.rpt
detailed_route -output_drc $reports/2_wire_drc.rpt -verbose 1
puts "metal: [detailed_route_num_drvs] router violations"
set length_after [wire_length $changed]
puts [format "metal: wire on the %d nets %.1f um before, %.1f um after, %.1f um added" [llength $changed] \
    [expr {$length_before / $um}] [expr {$length_after / $um}] [expr {($length_after - $length_before) / $um}]]

write_db $results/2_wire.odb
