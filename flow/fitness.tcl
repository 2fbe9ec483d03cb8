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

# OBJECTS OF THE CHANGE
# The patch's own search is run from its text, so that the trial maps
# exactly the change that sfc_eco1 made.
set input [open $::env(ECO_DIR)/patch.tcl]
set patch_text [read $input]
close $input
set start [string first "# OBJECTS OF THE PATCH\n" $patch_text]
set end [string first "# BEFORE THE PATCH\n" $patch_text]
if {$start < 0 || $end < $start} {
    error "fitness: no section OBJECTS OF THE PATCH in $::env(ECO_DIR)/patch.tcl"
}
eval [string range $patch_text $start [expr {$end - 1}]]

# The clock port behind a clock pin, through the tree's buffers and the
# clock input of any gate.
proc clock_root {net} {
    while {[set source [driver $net]] ne ""} {
        set inst [$source getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
            set net [$clock_pin getNet]
            continue
        }
        set inputs [input_pins $inst]
        if {[llength $inputs] != 1} {
            error "fitness: clock net [$net getName] comes from [$inst getName] with [llength $inputs] inputs"
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "fitness: clock net [$net getName] starts at no port"
}

# Function and drive of a master: AND5x1_ASAP7_75t_R is AND5 at 1. Hold
# cells of every delay share one function.
proc function_of {master} {
    if {![regexp {^([A-Z]+[0-9]*)x(p?)([0-9]+)} $master -> function point digits]} {
        error "fitness: cannot read the function of $master"
    }
    regsub {^HB[0-9]+$} $function HB function
    set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
    return [list $function $drive]
}

# SPARES
# A spare is free while its inputs are on its cluster's tie net and, for a
# gate, its output is open.
set spares {}
foreach inst [[block] getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind] || $kind eq "tie"} continue
    set master [master_name $inst]
    lassign [function_of $master] function drive
    set tie [must_net spare_${cluster}_tie_lo]
    set free 1
    set clock ""
    if {[[$inst getMaster] isSequential]} {
        set free [expr {[pin_net $inst D] eq $tie}]
        set clock [clock_root [pin_net $inst CLK]]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
                set free 0
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
                set free 0
            }
        }
    }
    dict set spares [$inst getName] [dict create inst $inst cluster $cluster kind $kind master $master \
        function $function drive $drive clock $clock tie $tie free $free]
}
set free_count 0
dict for {name info} $spares {
    incr free_count [dict get $info free]
}
puts "fitness: [dict size $spares] spares, $free_count free"

# CELLS OF THE CHANGE
# Each cell of the patch under its name there, with the master the patch
# gives it, the net its output gets (none for a register, whose spare
# keeps its scan output net), its inputs (a net of the base or another
# cell) and the pins of the base that move onto its output.
set cells {}
proc cell {name master output inputs args} {
    dict set ::cells $name [dict create master $master output $output inputs $inputs loads {} clock {} {*}$args]
}

proc copied_inputs {gate replace} {
    set inputs {}
    foreach iterm [input_pins $gate] {
        set net [$iterm getNet]
        if {[dict exists $replace [$net getName]]} {
            set source [dict get $replace [$net getName]]
        } else {
            set source [list net $net]
        }
        lappend inputs [[$iterm getMTerm] getName] $source
    }
    return $inputs
}

set flop_master [master_name $forward_off]
set pin_flop "u_apb_bridge.write_data_pin\[3\]"
set bridge_flop "u_apb_bridge.write_data\[3\]"
set held_flop "u_regs.held_write_data\[3\]"
set control_flop "u_regs.partial_off"

# write data bit 3: bit 2's port buffer and hold cells, then its registers
set path {}
set net [pin_net $pin_data2 D]
while {[set source [driver $net]] ne ""} {
    set inst [$source getInst]
    if {![is_buffer $inst]} {
        error "fitness: [$inst getName] between apb_pwdata\[2\] and its register is not a buffer"
    }
    set path [linsert $path 0 $inst]
    set net [pin_net $inst A]
}
set source [list net [[[block] findBTerm {apb_pwdata[3]}] getNet]]
set pin_cells {}
foreach inst $path {
    set name eco_write_data_pin3_[llength $pin_cells]
    cell $name [master_name $inst] $name [list A $source]
    lappend pin_cells $name
    set source [list cell $name]
}
cell $pin_flop $flop_master "" [list D $source] clock [clock_root [pin_net $pin_data2 CLK]]

set bridge_gate [driver_inst [logic_net [pin_net $bridge_data2 D]]]
cell eco_write_data3_load [master_name $bridge_gate] eco_write_data3_next [copied_inputs $bridge_gate [dict create \
    [[pin_net $bridge_data2 QN] getName] [list cell $bridge_flop] \
    [[pin_net $pin_data2 QN] getName] [list cell $pin_flop]]]
cell $bridge_flop $flop_master "" {D {cell eco_write_data3_load}} clock [clock_root [pin_net $bridge_data2 CLK]]

set held_gate [driver_inst [logic_net [pin_net $held_data2 D]]]
cell eco_held_write_data3_load [master_name $held_gate] eco_held_write_data3_next [copied_inputs $held_gate [dict create \
    [[pin_net $held_data2 QN] getName] [list cell $held_flop] \
    [[pin_net $bridge_data2 QN] getName] [list cell $bridge_flop]]]
cell $held_flop $flop_master "" {D {cell eco_held_write_data3_load}} clock [clock_root [pin_net $held_data2 CLK]]

# CONTROL[3]
cell eco_partial_off_inverter INVx2_ASAP7_75t_R eco_partial_off [list A [list cell $control_flop]]
cell eco_held_write_data3_inverter INVx1_ASAP7_75t_R eco_held_write_data3 [list A [list cell $held_flop]]
cell eco_partial_off_load [master_name $control_gate] eco_partial_off_next [copied_inputs $control_gate [dict create \
    [$control_hold getName] {cell eco_partial_off_inverter} \
    [$control_data getName] {cell eco_held_write_data3_inverter}]]
cell $control_flop $flop_master "" {D {cell eco_partial_off_load}} clock [clock_root [pin_net $forward_off CLK]]

# CONTROL read, bit 3
set reset_net [pin_net $control_gate A1]
if {[pin_net $control_gate B1] ne $reset_net} {
    error "fitness: [$control_gate getName] takes two different reset terms"
}
foreach name {address_low address_high} first {0 5} {
    set inputs {}
    foreach bit {0 1 2 3 4} pin {A B C D E} {
        lappend inputs $pin [list net [pin_net [register "u_regs.held_address\[[expr {$bit + $first}]\]"] QN]]
    }
    cell eco_read_control_$name AND5x1_ASAP7_75t_R eco_read_control_$name $inputs
}
cell eco_read_control_state INVx1_ASAP7_75t_R eco_read_control_state \
    [list A [list net [pin_net [register "u_regs.state\[0\]"] QN]]]
cell eco_read_control_select AND5x1_ASAP7_75t_R eco_read_control_select [list \
    A {cell eco_read_control_address_low} B {cell eco_read_control_address_high} \
    C [list net [pin_net [register "u_regs.state\[1\]"] QN]] \
    D [list net [pin_net [register "u_regs.stale"] QN]] \
    E [list net [pin_net [register "u_regs.held_write"] QN]]]
cell eco_read_control_bit3 AND4x1_ASAP7_75t_R eco_read_control_bit3 [list \
    A {cell eco_read_control_select} B {cell eco_read_control_state} \
    C {cell eco_partial_off_inverter} D [list net $reset_net]]
cell eco_read_data3_or OR2x2_ASAP7_75t_R eco_read_data3_next [list \
    A [list net [pin_net $read_data3 D]] B {cell eco_read_control_bit3}] loads [list [$read_data3 findITerm D]]

# load pipes
cell eco_partial_off_buffer BUFx4f_ASAP7_75t_R eco_partial_off_pipes {A {cell eco_partial_off_inverter}}
foreach port $ports {
    dict with patch $port {
        cell eco_answer_replay_$port AO21x2_ASAP7_75t_R eco_answer_replay_$port [list \
            A1 {cell eco_partial_off_buffer} A2 [list net $partial] B [list net $replay]] \
            loads [list [pin_on $zero_gate $replay] [pin_on $status1_gate $replay]]
    }
}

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
# A cell goes to the free spare of its function with the least summed
# distance to the cells that it connects to and that have a place. Within
# that spare's cluster a kind at least as strong as the patch's master is
# taken before a weaker one.
set mapped {}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Placed neighbours as {name inst-or-bterm role}.
proc neighbours {name} {
    set found {}
    dict for {pin source} [dict get $::cells $name inputs] {
        lassign $source type object
        if {$type eq "cell"} {
            if {[dict exists $::mapped $object]} {
                lappend found [list [dict get $::mapped $object] [dict get $::spares [dict get $::mapped $object] inst] source]
            }
        } elseif {[set iterm [driver $object]] ne ""} {
            lappend found [list [[$iterm getInst] getName] [$iterm getInst] source]
        } else {
            foreach bterm [$object getBTerms] {
                lappend found [list [$bterm getName] $bterm source]
            }
        }
    }
    foreach iterm [dict get $::cells $name loads] {
        lappend found [list [[$iterm getInst] getName] [$iterm getInst] load]
    }
    dict for {other cell} $::cells {
        if {![dict exists $::mapped $other]} continue
        dict for {pin source} [dict get $cell inputs] {
            if {$source eq [list cell $name]} {
                set spare [dict get $::mapped $other]
                lappend found [list $spare [dict get $::spares $spare inst] load]
            }
        }
    }
    return [lsort -unique -index 0 $found]
}

proc distance {inst neighbour} {
    lassign [centre $inst] x y
    lassign [centre [lindex $neighbour 1]] nx ny
    return [expr {abs($x - $nx) + abs($y - $ny)}]
}

proc map_cell {name} {
    set cell [dict get $::cells $name]
    lassign [function_of [dict get $cell master]] function drive
    set anchors [neighbours $name]
    if {![llength $anchors]} {
        error "fitness: $name has no placed neighbour at its turn"
    }
    set best ""
    set candidates {}
    dict for {spare info} $::spares {
        if {![dict get $info free] || [dict get $info function] ne $function} continue
        if {[dict get $cell clock] ne "" && [dict get $info clock] ne [dict get $cell clock]} continue
        set cost 0
        foreach anchor $anchors {
            incr cost [distance [dict get $info inst] $anchor]
        }
        set weaker [expr {[dict get $info drive] < $drive}]
        lappend candidates [list $spare $cost [dict get $info cluster] $weaker [dict get $info drive]]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $spare $cost [dict get $info cluster]]
        }
    }
    if {$best eq ""} {
        error "fitness: no free spare does $name ($function[expr {[dict get $cell clock] ne "" ? " on [dict get $cell clock]" : ""}])"
    }
    set cluster [lindex $best 2]
    set choice [lindex [lsort -integer -index 3 [lsort -real -index 4 [lsort -integer -index 1 \
        [lsearch -all -inline -index 2 $candidates $cluster]]]] 0]
    set spare [lindex $choice 0]
    dict set ::spares $spare free 0
    dict set ::mapped $name $spare
    return [llength $candidates]
}

set candidates {}
foreach name $order {
    dict set candidates $name [map_cell $name]
}

# Each cell's spare and its distance to every cell on its nets.
set um [expr {double([[block] getDbUnitsPerMicron])}]
foreach name $order {
    set spare [dict get $mapped $name]
    set info [dict get $spares $spare]
    set parts {}
    foreach neighbour [neighbours $name] {
        set length [expr {[distance [dict get $info inst] $neighbour] / $um}]
        lappend parts [format "%s %s %.2f um" [lindex $neighbour 2] [lindex $neighbour 0] $length]
    }
    puts [format "fitness: map %s (%s) to %s (%s) in cluster %s, %d candidates; %s" $name \
        [dict get $cells $name master] $spare [dict get $info master] [dict get $info cluster] \
        [dict get $candidates $name] [join $parts ", "]]
}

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

# Spares and tie nets are dont_touch, which bars any change of their
# pins, so the flag is lifted for the edit and set again after it.
set touched {}
foreach name $order {
    set info [dict get $spares [dict get $mapped $name]]
    lappend touched [dict get $info inst] [dict get $info tie]
}
set touched [lsort -unique $touched]
foreach object $touched {
    $object setDoNotTouch 0
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "fitness: [$inst getName] has no output"
}

# outputs
set outputs {}
foreach name $order {
    set inst [dict get $spares [dict get $mapped $name] inst]
    set output [dict get $cells $name output]
    if {$output eq ""} {
        dict set outputs $name [pin_net $inst QN]
    } else {
        set net [odb::dbNet_create [block] ${output}_net]
        [output_pin $inst] connect $net
        dict set outputs $name $net
    }
}

# inputs, each cut from the tie net
foreach name $order {
    set info [dict get $spares [dict get $mapped $name]]
    dict for {pin source} [dict get $cells $name inputs] {
        lassign $source type object
        set net [expr {$type eq "cell" ? [dict get $outputs $object] : $object}]
        set iterm [[dict get $info inst] findITerm $pin]
        if {[$iterm getNet] ne [dict get $info tie]} {
            error "fitness: [dict get $mapped $name]/$pin is not on its tie net"
        }
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [dict get $cells $name loads] {
        $iterm disconnect
        $iterm connect [dict get $outputs $name]
    }
}

foreach object $touched {
    $object setDoNotTouch 1
}
if {[llength [new_insts]]} {
    error "fitness: cells were created: [lmap inst [new_insts] { $inst getName }]"
}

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
