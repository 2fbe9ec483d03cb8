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
# Release 1.0's routed and filled database, as make rebuilds it.
read_db $::env(START_DB)
set ::clock_tree_built 1
add_shift_scenes
read_spef $::env(START_SPEF)
read_modes

# OBJECTS OF THE PATCH
# Everything is found from register names: the response registers of each
# load pipe, CONTROL[0] and its load gate, and the write data path of bit 2,
# which bit 3 copies.
set ports {0 1 2}
foreach port $ports {
    set pipe "g_load\[$port\].u_load_pipe"
    set status0 [register "$pipe.rsp_status\[0\]"]
    set status1 [register "$pipe.rsp_status\[1\]"]

    # status[0]'s next value is 1 for partial and replay: it is 1.0's
    # partial decode, after the tag check and FORWARD_OFF.
    set partial_net [logic_net [pin_net $status0 D]]
    set status1_gate [driver_inst [logic_net [pin_net $status1 D]]]

    # The zeroing net of data and byte valids, and its root gate.
    set zero_root ""
    foreach field {rsp_data rsp_byte_valid} width {64 8} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set reg [register "$pipe.$field\[$bit\]"]
            set gate [driver_inst [logic_net [pin_net $reg D]]]
            set found ""
            foreach name [input_nets $gate] {
                set net [logic_net [must_net $name]]
                set source [driver $net]
                if {$source ne "" && ![[[$source getInst] getMaster] isSequential]} {
                    lappend found $net
                }
            }
            if {[llength $found] != 1} {
                error "eco: $field\[$bit\] of port $port has [llength $found] zeroing inputs"
            }
            if {$zero_root eq ""} {
                set zero_root [lindex $found 0]
            } elseif {[lindex $found 0] ne $zero_root} {
                error "eco: $field\[$bit\] of port $port has another zeroing net, [[lindex $found 0] getName]"
            }
        }
    }
    set zero_gate [driver_inst $zero_root]

    # The replay term is the one net that feeds both the zeroing gate and
    # status[1]'s gate.
    set common {}
    foreach name [input_nets $zero_gate] {
        if {$name in [input_nets $status1_gate]} {
            lappend common $name
        }
    }
    if {[llength $common] != 1} {
        error "eco: port $port: zeroing and status\[1\] gates share [llength $common] nets"
    }
    set replay_net [must_net [lindex $common 0]]
    dict set patch $port [dict create partial $partial_net replay $replay_net \
        zero_gate $zero_gate status1_gate $status1_gate status1 $status1]
    puts [format "eco: port %d: replay %s into %s (%s) and %s (%s), partial decode %s, zeroing root %s to 72 registers" \
        $port [$replay_net getName] [$zero_gate getName] [master_name $zero_gate] \
        [$status1_gate getName] [master_name $status1_gate] [$partial_net getName] [$zero_root getName]]
}

set forward_off [register "u_regs.forward_off"]
set control_gate [driver_inst [logic_net [pin_net $forward_off D]]]
set held_data0 [register "u_regs.held_write_data\[0\]"]
set held_data2 [register "u_regs.held_write_data\[2\]"]
set bridge_data2 [register "u_apb_bridge.write_data\[2\]"]
set pin_data2 [register "u_apb_bridge.write_data_pin\[2\]"]
set read_data3 [register "u_regs.read_data\[3\]"]

# The CONTROL[0] gate holds or loads: its feedback and data inputs come
# through inverters from the register's and held bit 0's outputs.
proc inverted_input {gate register} {
    set found ""
    foreach name [input_nets $gate] {
        set source [driver [must_net $name]]
        if {$source eq ""} continue
        set inst [$source getInst]
        if {[string match INV* [master_name $inst]] && [pin_net $inst A] eq [pin_net $register QN]} {
            set found [must_net $name]
        }
    }
    if {$found eq ""} {
        error "eco: [$gate getName] takes no inverted output of [$register getName]"
    }
    return $found
}
set control_hold [inverted_input $control_gate $forward_off]
set control_data [inverted_input $control_gate $held_data0]

# BEFORE THE PATCH
# Slack of the cones that the patch changes, in release 1.0's layout.
puts "eco: cones before the patch"
report_cones before $ports

# NETLIST PATCH
# The global router follows the changes in an incremental session.
source $KIT_SETRC
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS_DIR)
take_snapshot
global_route -start_incremental

proc new_cell {master name} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco: cannot create $name ($master)"
    }
    return $inst
}

# Nets are named after what they carry, with a suffix that keeps them
# apart from the cells in the netlist.
proc new_net {name} {
    return [odb::dbNet_create [block] ${name}_net]
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Copy a gate with some of its input nets replaced; returns the new gate.
proc copy_gate {gate name replace output} {
    set copy [new_cell [master_name $gate] $name]
    foreach iterm [input_pins $gate] {
        set net [$iterm getNet]
        if {[dict exists $replace [$net getName]]} {
            set net [dict get $replace [$net getName]]
        }
        connect $copy [[$iterm getMTerm] getName] $net
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            connect $copy [[$iterm getMTerm] getName] $output
        }
    }
    return $copy
}

# A new scan flop on its neighbour's clock leaf and scan enable, stitched
# into the chain right after the neighbour.
proc chain_after {neighbour flop out_name} {
    set out [pin_net $neighbour QN]
    set next {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        } elseif {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            # a hold cell on the scan hop
            set hop [pin_net [$iterm getInst] Y]
            foreach load [$hop getITerms] {
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SI"} {
                    lappend next $iterm
                }
            }
        }
    }
    if {[llength $next] != 1} {
        error "eco: [$neighbour getName] has [llength $next] scan successors"
    }
    set next [lindex $next 0]
    set flop_out [new_net $out_name]
    connect $flop CLK [pin_net $neighbour CLK]
    connect $flop SE [pin_net $neighbour SE]
    connect $flop SI $out
    connect $flop QN $flop_out
    $next disconnect
    $next connect $flop_out
    return $flop_out
}

set flop_master [master_name $forward_off]
proc new_flop {name neighbour out_name} {
    set flop [new_cell $::flop_master $name]
    set out [chain_after $neighbour $flop $out_name]
    return [list $flop $out]
}

# Write data bit 3, from the pin through the bridge's capture and hold
# registers to the core side's held copy. Bit 2's cells are copied.
lassign [new_flop "u_apb_bridge.write_data_pin\\\[3\\\]\$_DFF_P_" $pin_data2 eco_write_data_pin3_inverted] \
    pin_data3 pin_data3_out
lassign [new_flop "u_apb_bridge.write_data\\\[3\\\]\$_DFFE_PP_" $bridge_data2 eco_write_data3_inverted] \
    bridge_data3 bridge_data3_out
lassign [new_flop "u_regs.held_write_data\\\[3\\\]\$_DFFE_PP_" $held_data2 eco_held_write_data3_inverted] \
    held_data3 held_data3_out
lassign [new_flop "u_regs.partial_off\$_SDFFE_PP0P_" $forward_off eco_partial_off_inverted] \
    partial_off partial_off_out

# pin to capture register: bit 2's port buffer and hold cells
set pin3 [[[block] findBTerm {apb_pwdata[3]}] getNet]
set path {}
set net [pin_net $pin_data2 D]
while {[set source [driver $net]] ne ""} {
    set inst [$source getInst]
    if {![is_buffer $inst]} {
        error "eco: [$inst getName] between apb_pwdata\[2\] and its register is not a buffer"
    }
    set path [linsert $path 0 $inst]
    set net [pin_net $inst A]
}
set net $pin3
set index 0
set pin_cells {}
foreach inst $path {
    set cell [new_cell [master_name $inst] "eco_write_data_pin3_$index"]
    set out [new_net "eco_write_data_pin3_$index"]
    connect $cell A $net
    connect $cell Y $out
    lappend pin_cells [list $cell $inst]
    set net $out
    incr index
}
connect $pin_data3 D $net

set bridge_gate [driver_inst [logic_net [pin_net $bridge_data2 D]]]
set bridge_next [new_net "eco_write_data3_next"]
set bridge_copy [copy_gate $bridge_gate "eco_write_data3_load" [dict create \
    [[pin_net $bridge_data2 QN] getName] $bridge_data3_out \
    [[pin_net $pin_data2 QN] getName] $pin_data3_out] $bridge_next]
connect $bridge_data3 D $bridge_next

set held_gate [driver_inst [logic_net [pin_net $held_data2 D]]]
set held_next [new_net "eco_held_write_data3_next"]
set held_copy [copy_gate $held_gate "eco_held_write_data3_load" [dict create \
    [[pin_net $held_data2 QN] getName] $held_data3_out \
    [[pin_net $bridge_data2 QN] getName] $bridge_data3_out] $held_next]
connect $held_data3 D $held_next

# CONTROL[3]: CONTROL[0]'s load gate with its own feedback and held bit 3
set partial_off_net [new_net "eco_partial_off"]
set partial_off_inverter [new_cell INVx2_ASAP7_75t_R "eco_partial_off_inverter"]
connect $partial_off_inverter A $partial_off_out
connect $partial_off_inverter Y $partial_off_net
set held_data3_net [new_net "eco_held_write_data3"]
set held_data3_inverter [new_cell INVx1_ASAP7_75t_R "eco_held_write_data3_inverter"]
connect $held_data3_inverter A $held_data3_out
connect $held_data3_inverter Y $held_data3_net
set control_next [new_net "eco_partial_off_next"]
set control_copy [copy_gate $control_gate "eco_partial_off_load" [dict create \
    [$control_hold getName] $partial_off_net [$control_data getName] $held_data3_net] $control_next]
connect $partial_off D $control_next

# CONTROL read, bit 3: read_data[3] also loads when a read of CONTROL is
# performed (state PERFORM, not stale, not a write, address 0, out of
# reset) and PARTIAL_OFF is 1. That term is 0 in every other case, and in
# this case 1.0's next value of the bit is 0, so it is ORed in.
set reset_net [pin_net $control_gate A1]
if {[pin_net $control_gate B1] ne $reset_net} {
    error "eco: [$control_gate getName] takes two different reset terms"
}
set address_low [new_cell AND5x1_ASAP7_75t_R "eco_read_control_address_low"]
set address_high [new_cell AND5x1_ASAP7_75t_R "eco_read_control_address_high"]
foreach bit {0 1 2 3 4} pin {A B C D E} {
    connect $address_low $pin [pin_net [register "u_regs.held_address\[$bit\]"] QN]
    connect $address_high $pin [pin_net [register "u_regs.held_address\[[expr {$bit + 5}]\]"] QN]
}
foreach name {address_low address_high} {
    set net [new_net "eco_read_control_$name"]
    connect [set $name] Y $net
    set ${name}_net $net
}
set state_inverter [new_cell INVx1_ASAP7_75t_R "eco_read_control_state"]
set state_net [new_net "eco_read_control_state"]
connect $state_inverter A [pin_net [register "u_regs.state\[0\]"] QN]
connect $state_inverter Y $state_net
set read_select [new_cell AND5x1_ASAP7_75t_R "eco_read_control_select"]
set read_select_net [new_net "eco_read_control_select"]
connect $read_select A $address_low_net
connect $read_select B $address_high_net
connect $read_select C [pin_net [register "u_regs.state\[1\]"] QN]
connect $read_select D [pin_net [register "u_regs.stale"] QN]
connect $read_select E [pin_net [register "u_regs.held_write"] QN]
connect $read_select Y $read_select_net
set read_term [new_cell AND4x1_ASAP7_75t_R "eco_read_control_bit3"]
set read_term_net [new_net "eco_read_control_bit3"]
connect $read_term A $read_select_net
connect $read_term B $state_net
connect $read_term C $partial_off_net
connect $read_term D $reset_net
connect $read_term Y $read_term_net
set read_old [pin_net $read_data3 D]
set read_next [new_net "eco_read_data3_next"]
set read_or [new_cell OR2x2_ASAP7_75t_R "eco_read_data3_or"]
connect $read_or A $read_old
connect $read_or B $read_term_net
connect $read_or Y $read_next
[$read_data3 findITerm D] disconnect
connect $read_data3 D $read_next

# LOAD PIPES
# replay | (PARTIAL_OFF & partial decode) takes the place of replay in the
# zeroing gate and in status[1]'s gate. The sequence number's select keeps
# 1.0's status[1], since S is C - 1 for partial and replay alike. The bit
# reaches the three pipes through one buffer amid them.
set pipe_buffer [new_cell BUFx4f_ASAP7_75t_R "eco_partial_off_buffer"]
set pipe_net [new_net "eco_partial_off_pipes"]
connect $pipe_buffer A $partial_off_net
connect $pipe_buffer Y $pipe_net
set answer_gates {}
foreach port $ports {
    dict with patch $port {
        set gate [new_cell AO21x2_ASAP7_75t_R "eco_answer_replay_$port"]
        set net [new_net "eco_answer_replay_$port"]
        connect $gate A1 $pipe_net
        connect $gate A2 $partial
        connect $gate B $replay
        connect $gate Y $net
        foreach target [list $zero_gate $status1_gate] {
            set iterm [pin_on $target $replay]
            $iterm disconnect
            $iterm connect $net
        }
        lappend answer_gates [list $gate $zero_gate]
    }
}

# PLACEMENT
# Each new cell goes into the fillers nearest to the cell it serves, with
# every start cell where it was.
filler_rows
set fillers_before [llength [lsearch -all [lmap inst [[block] getInsts] { is_filler $inst }] 1]]
proc place_at {inst reference} {
    lassign [$reference getLocation] x y
    set distance [place_in_fill $inst $x $y]
    puts [format "eco: %s (%s) placed %.2f um from %s" [$inst getName] [master_name $inst] $distance [$reference getName]]
}
place_at $pin_data3 $pin_data2
foreach pair $pin_cells {
    place_at {*}$pair
}
place_at $bridge_data3 $bridge_data2
place_at $bridge_copy $bridge_gate
place_at $held_data3 $held_data2
place_at $held_copy $held_gate
place_at $partial_off $forward_off
place_at $control_copy $control_gate
place_at $partial_off_inverter $forward_off
place_at $held_data3_inverter $control_gate
foreach inst [list $address_low $address_high $state_inverter $read_select $read_term $read_or] {
    place_at $inst $read_data3
}
foreach pair $answer_gates {
    place_at {*}$pair
}
lassign [mean_place [lmap pair $answer_gates { lindex $pair 0 }]] x y
set distance [place_in_fill $pipe_buffer $x $y]
puts [format "eco: %s placed %.2f um from the mean of the answer gates" [$pipe_buffer getName] $distance]

# REFILL
# Only the gaps left beside the new cells are empty, so only they take
# fillers, of the same kinds as release 1.0's fill.
set fillers {}
foreach filler [lsearch -all -inline $KIT_FILL_CELLS FILLER*] {
    lappend fillers $filler [regsub {_R$} $filler _L]
}
filler_placement $fillers
check_placement -verbose
global_connect

# FIGURES
# The refill may reuse a removed filler's name, so fillers are counted.
set added [lsearch -all -inline -not [lmap inst [new_insts] { expr {[is_filler $inst] ? "" : [$inst getName]} }] ""]
set fillers_after [llength [lsearch -all [lmap inst [[block] getInsts] { is_filler $inst }] 1]]
set refilled [expr {$fillers_after - ($fillers_before - [llength $::eco_removed_fillers])}]
puts "eco: [llength $added] logic cells added, [llength $::eco_removed_fillers] fillers removed, $refilled fillers added"
puts "eco: fillers removed: [lsort $::eco_removed_fillers]"
write_db $::env(RESULTS_DIR)/1_patch.odb

# ROUTING
# Only nets whose pins changed lose their wires and are routed again.
set changed [changed_nets]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] nets routed again: [lsort [lmap net $changed { $net getName }]]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] router violations"

# RESULTS
# Written ahead of the extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/2_route.odb

# AFTER THE PATCH
extract_parasitics -ext_model_file $KIT_RCX_RULES
write_spef $::env(RESULTS_DIR)/2_route.spef
read_spef $::env(RESULTS_DIR)/2_route.spef
puts "eco: cones after the patch"
report_cones after $ports
report_slack_figures eco_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
