# OBJECTS OF THE CHANGE
# The patch's own search is run from its text, so that the trial maps
# exactly the change that sfc_eco1 made.
set input [open $::env(ECO_DIR)/patch.tcl]
set patch_text [read $input]
close $input
set start [string first "# OBJECTS OF THE PATCH\n" $patch_text]
set end [string first "# BEFORE THE PATCH\n" $patch_text]
if {$start < 0 || $end < $start} {
    error "$::change_tag: no section OBJECTS OF THE PATCH in $::env(ECO_DIR)/patch.tcl"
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
            error "$::change_tag: clock net [$net getName] comes from [$inst getName] with [llength $inputs] inputs"
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    error "$::change_tag: clock net [$net getName] starts at no port"
}

# Function and drive of a master: AND5x1_ASAP7_75t_R is AND5 at 1. Hold
# cells of every delay share one function.
proc function_of {master} {
    if {![regexp {^([A-Z]+[0-9]*)x(p?)([0-9]+)} $master -> function point digits]} {
        error "$::change_tag: cannot read the function of $master"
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
puts "$::change_tag: [dict size $spares] spares, $free_count free"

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
        error "$::change_tag: [$inst getName] between apb_pwdata\[2\] and its register is not a buffer"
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
    error "$::change_tag: [$control_gate getName] takes two different reset terms"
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


# MAPPING
# A cell goes to the free spare of its function with the least summed
# distance to the cells that it connects to and that have a place. Within
# that spare's cluster a kind at least as strong as the patch's master is
# taken before a weaker one.
set mapped {}
set reserved {}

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
    if {[dict exists $cell anchor]} {
        set anchors [lsearch -all -inline -index 2 $anchors [dict get $cell anchor]]
    }
    if {![llength $anchors]} {
        error "$::change_tag: $name has no placed neighbour at its turn"
    }
    set best ""
    set candidates {}
    dict for {spare info} $::spares {
        if {![dict get $info free] || [dict get $info function] ne $function || $spare in $::reserved} continue
        if {[dict exists $cell strong] && [dict get $info drive] < $drive} continue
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
        error "$::change_tag: no free spare does $name ($function[expr {[dict get $cell clock] ne "" ? " on [dict get $cell clock]" : ""}])"
    }
    set cluster [lindex $best 2]
    set choice [lindex [lsort -integer -index 3 [lsort -real -index 4 [lsort -integer -index 1 \
        [lsearch -all -inline -index 2 $candidates $cluster]]]] 0]
    set spare [lindex $choice 0]
    dict set ::spares $spare free 0
    dict set ::mapped $name $spare
    return [llength $candidates]
}

# Each cell's spare and its distance to every cell on its nets.
set um [expr {double([[block] getDbUnitsPerMicron])}]
proc report_mapping {order candidates} {
    foreach name $order {
        set spare [dict get $::mapped $name]
        set info [dict get $::spares $spare]
        set parts {}
        foreach neighbour [neighbours $name] {
            set length [expr {[distance [dict get $info inst] $neighbour] / $::um}]
            lappend parts [format "%s %s %.2f um" [lindex $neighbour 2] [lindex $neighbour 0] $length]
        }
        puts [format "$::change_tag: map %s (%s) to %s (%s) in cluster %s, %d candidates; %s" $name \
            [dict get $::cells $name master] $spare [dict get $info master] [dict get $info cluster] \
            [dict get $candidates $name] [join $parts ", "]]
    }
}

# WIRING
# Only pins are connected: the spares keep their places and masters, and
# the fill is left as it is.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "$::change_tag: [$inst getName] has no output"
}

proc wire_change {order} {
    # Spares and tie nets are dont_touch, which bars any change of their
    # pins, so the flag is lifted for the edit and set again after it.
    set touched {}
    foreach name $order {
        set info [dict get $::spares [dict get $::mapped $name]]
        lappend touched [dict get $info inst] [dict get $info tie]
    }
    set touched [lsort -unique $touched]
    foreach object $touched {
        $object setDoNotTouch 0
    }

    # outputs
    set outputs {}
    foreach name $order {
        set inst [dict get $::spares [dict get $::mapped $name] inst]
        set output [dict get $::cells $name output]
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
        set info [dict get $::spares [dict get $::mapped $name]]
        dict for {pin source} [dict get $::cells $name inputs] {
            lassign $source type object
            set net [expr {$type eq "cell" ? [dict get $outputs $object] : $object}]
            set iterm [[dict get $info inst] findITerm $pin]
            if {[$iterm getNet] ne [dict get $info tie]} {
                error "$::change_tag: [dict get $::mapped $name]/$pin is not on its tie net"
            }
            $iterm disconnect
            $iterm connect $net
        }
        foreach iterm [dict get $::cells $name loads] {
            $iterm disconnect
            $iterm connect [dict get $outputs $name]
        }
    }

    foreach object $touched {
        $object setDoNotTouch 1
    }
    if {[llength [new_insts]]} {
        error "$::change_tag: cells were created: [lmap inst [new_insts] { $inst getName }]"
    }
}
