# MODES
# The functional mode is timed at SS, TT and FF. Once the clock tree
# stands, the shift mode gets scenes of its own: shift times both clocks in
# one phase, so its hold paths between the two domains appear in no
# functional check. Parasitics must be in place before the SDCs are read,
# because their port budgets count from the registers' mean arrival.
proc add_shift_scenes {} {
    set_mode shift
    foreach corner {SS TT FF} {
        define_scene shift_$corner -mode shift -liberty [concat [set ::KIT_LIB_$corner] $::KIT_MACRO_LIB]
    }
    set_mode func
}

proc read_modes {} {
    set_mode func
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# CLOCK SINKS
# Registers, clock gates and macro clock pins, as {kind pin} pairs.
proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            foreach pin $::env(MACRO_CLOCK_PINS) {
                lappend sinks macro $name/$pin
            }
        } elseif {[string match ICG* [$master getName]]} {
            lappend sinks gate $name/CLK
        } elseif {[$master isSequential]} {
            lappend sinks register $name/CLK
        }
    }
    return $sinks
}

# Latency of the rising edge at one clock pin, midway between early and
# late, as sign-off takes it. Returns {clock latency}, or {} if unclocked.
proc clock_pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner [get_pins $pin] }
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

# CLOCK FIGURES
# Insertion delay and skew of the registers at each corner, the offset of
# the macro clock pins from the registers' mean, and the worst clock slew
# at TT.
proc report_clock_tree_figures {stage {corners {SS TT FF}}} {
    set sinks [clock_sinks]
    foreach corner $corners {
        set registers {}
        set macros {}
        foreach {kind pin} $sinks {
            if {$kind eq "gate"} continue
            set found [clock_pin_latency $pin $corner]
            if {![llength $found]} continue
            lassign $found clock latency
            if {$kind eq "register"} {
                dict lappend registers $clock $latency
            } else {
                dict lappend macros $clock $latency
            }
        }
        dict for {clock latencies} $registers {
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set line [format "%s: %s %s insertion %.1f ps (%.1f to %.1f), skew %.1f ps over %d registers" \
                $stage $clock $corner $mean $low $high [expr {$high - $low}] [llength $latencies]]
            if {[dict exists $macros $clock]} {
                set offsets [lmap latency [dict get $macros $clock] { expr {$latency - $mean} }]
                append line [format ", macro pins %+.1f to %+.1f ps from the mean" \
                    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
            }
            puts $line
        }
    }

    if {"TT" ni $corners} return
    lassign [worst_slew [lmap {kind pin} $sinks { set pin }] TT] worst worst_pin
    puts [format "%s: clock slew at TT %.1f ps (%s)" $stage $worst $worst_pin]
}

# Worst rise or fall slew over some pins at one corner, with its pin.
proc worst_slew {pins corner} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        with_output_to_variable text { report_slews -corner $corner [get_pins $pin] }
        if {[regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            set slew [expr {max($rise, $fall)}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
        }
    }
    return [list $worst $worst_pin]
}

# SLACK FIGURES
proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -min -scene $scene }]
}

proc report_slack_figures {stage} {
    if {[catch {get_scenes -modes shift} shift]} {
        set shift {}
    }
    set line [format "%s: setup SS worst %.1f ps, total %.1f ps; hold SS worst %.1f ps, FF worst %.1f ps, total FF %.1f ps" \
        $stage \
        [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] \
        [worst_slack -min -corner SS] [worst_slack -min -corner FF] \
        [total_negative_slack -min -corner FF]]
    if {[llength $shift]} {
        append line [format "; shift hold worst %.1f ps" \
            [tcl::mathfunc::min {*}[lmap scene $shift { worst_slack -min -scene $scene }]]]
    }
    puts $line
}
