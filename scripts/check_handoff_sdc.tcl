source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

# CORNERS AND ROUTED LAYOUT
# Loaded as the stand-alone copies were made.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set KIT_LIB_$corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $KIT_MACRO_LIB
}
read_db $::env(DB_FILE)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set ::clock_tree_built 1

# HELPER
# A stand-alone copy is read with the source command refused, so that any
# file it would pull in stops the read.
if {!$::env(SDC_HELPER)} {
    rename source refused_source
    proc source {args} {
        error "source $args: a stand-alone SDC reads no other file"
    }
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report [open $::env(REPORT_FILE) w]

# Every constraint as the timer holds it, one command per row, with the
# continued lines joined.
set written $::env(REPORT_FILE).sdc
write_sdc $written
set input [open $written]
set command ""
foreach line [split [read $input] \n] {
    if {[string match "#*" $line]} continue
    append command [string trimleft $line]
    if {[string index $command end] eq "\\"} {
        set command "[string range $command 0 end-1] "
        continue
    }
    if {$command ne ""} {
        puts $report [join [list constraint $command] \t]
    }
    set command ""
}
close $input

# PORT SLACK
# Setup at SS and hold at FF, over every path that starts or ends at the
# port, with the port's own clock.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    foreach {check kind corner} {setup max SS hold min FF} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $kind -corner $corner]
        } else {
            set ends [find_timing_paths -to $port -path_delay $kind -corner $corner]
        }
        set slack -
        set clock -
        foreach end $ends {
            set end_slack [get_property $end slack]
            if {$slack eq "-" || $end_slack < $slack} {
                set slack $end_slack
                set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
                set clock [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
            }
        }
        puts $report [join [list slack $name $direction $check $clock $slack] \t]
    }
}
close $report
puts "check_handoff_sdc: session read $::env(SDC_FILE), helper $::env(SDC_HELPER)"
