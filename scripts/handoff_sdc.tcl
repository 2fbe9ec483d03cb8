source $::env(KIT_TCL)
source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)
set committed $::env(SDC_FILE)

# CORNERS
# One stand-alone SDC serves the slow, typical and fast corners, so the
# helper is asked with all three loaded and picks the register that stays
# nearest the mean arrival at every one of them. Sign-off times one corner
# per session and may take another register at each.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set KIT_LIB_$corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $KIT_MACRO_LIB
}

# ROUTED LAYOUT
read_db $::env(DB_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1

# COMMITTED SDC
# Read with the helper, as sign-off reads it. Each 'set NAME
# [at_mean_arrival CLOCK]' leaves the helper's answer in a global variable
# of that name.
set input [open $committed]
set lines [split [string trimright [read $input] \n] \n]
close $input
set calls {}
foreach line $lines {
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set calls $name $clock
    }
}
if {![dict size $calls]} {
    error "$committed asks the helper for no reference pin"
}
read_sdc $committed
set_propagated_clock [all_clocks]

# REFERENCE PINS
# The answer kept from the read must equal a fresh call on the finished
# constraints, and must name a pin.
set references {}
dict for {name clock} $calls {
    set answer [set ::$name]
    if {[lsearch -exact $answer -reference_pin] < 0} {
        error "the helper gave '$answer' for $clock, without a reference pin: the clock tree was not seen"
    }
    set pin [get_full_name [lindex $answer [expr {[lsearch -exact $answer -reference_pin] + 1}]]]
    set fresh [at_mean_arrival $clock]
    set fresh_pin [get_full_name [lindex $fresh end]]
    if {$fresh_pin ne $pin} {
        error "the helper gave $pin for $clock during the read and $fresh_pin after it"
    }
    dict set references $name [list $clock $pin]

    # How far the pin sits from the mean at each corner.
    set offsets {}
    foreach corner $corners {
        lassign [clock_pin_latency $pin $corner] pin_clock latency
        lappend offsets [format "%s %+.2f ps" $corner [expr {$latency - [mean_clock_arrival $clock $corner]}]]
    }
    puts "handoff_sdc: $clock reference $pin, from the mean: [join $offsets {, }]"
}

# STAND-ALONE COPY
set text {}
lappend text "# $::env(SDC_HEADER)" \
    "# Port delays count from the register clock pin nearest the mean clock" \
    "# arrival at SS, TT and FF on that layout, written here by name." ""
set replaced 0
foreach line $lines {
    if {[regexp {^source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^(set\s+(\w+)\s+)\[at_mean_arrival\s+\w+\]\s*$} $line -> head name]} {
        lassign [dict get $references $name] clock pin
        set line "$head\[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"
        incr replaced
    }
    lappend text $line
}
set text [join $text \n]
foreach word {source /opt/signoff at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
        error "the copy of $committed still holds '$word'"
    }
}

set output [open $::env(OUT_FILE).part w]
puts $output $text
close $output
file rename -force $::env(OUT_FILE).part $::env(OUT_FILE)
puts "handoff_sdc: wrote $::env(OUT_FILE), $replaced reference lines"
