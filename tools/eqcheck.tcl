#!/usr/bin/env tclsh

# OPTIONS
set top     sfc
set threads 4
set budget  3600
set clocks  {}
set hold    {}
set remove  {}
set stages  {}
set defines {}
set index [lsearch -exact $argv --]
if {$index < 0} {
    puts stderr "usage: tclsh tools/eqcheck.tcl -netlist FILE -kit KIT_TCL -out FOLDER \[options\] -- SOURCES"
    exit 4
}
foreach {key value} [lrange $argv 0 $index-1] {
    switch -- $key {
        -top     { set top $value }
        -threads { set threads $value }
        -budget  { set budget $value }
        -clocks  { set clocks $value }
        -hold    { set hold $value }
        -remove  { set remove $value }
        -stages  { set stages $value }
        -defines { set defines $value }
        -netlist { set netlist [file normalize $value] }
        -kit     { set kit $value }
        -out     { set out [file normalize $value] }
        default {
            puts stderr "eqcheck.tcl: unknown option $key"
            exit 4
        }
    }
}
foreach name {netlist kit out} {
    if {![info exists $name]} {
        puts stderr "eqcheck.tcl: -$name is missing"
        exit 4
    }
}
set sources [lmap path [lrange $argv $index+1 end] {file normalize $path}]
source $kit

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
file delete -force $out
file mkdir $out/ref $out/net $out/st
set out [file normalize $out/ref/..]
set libraries [lmap path [list {*}$KIT_LIB_SS $KIT_MACRO_LIB] {file normalize $path}]

# REFERENCE
set words [list ref --top $top --threads $threads -o $out/ref/ref.v --findings $out/ref/findings.txt]
# The macro view comes last, as its Liberty units differ from the cells'.
foreach path $libraries {
    lappend words --lib $path
}
foreach port $remove {
    lappend words --remove-port $port
}
foreach name $defines {
    lappend words -D $name
}
if {[catch {exec gatesyn {*}$words {*}$sources >& $out/ref.log}]} {
    puts stderr "eqcheck.tcl: the reference could not be written, see $out/ref.log"
    exit 4
}

# Undriven nets and x in the RTL become x in the reference. They are listed
# here, and the job then lets an x of the reference match either value.
set golden_x free
set input [open $out/ref/findings.txt]
foreach line [split [read $input] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "eqcheck.tcl: finding: $line"
        set golden_x dont_care
    }
}
close $input

# NETLIST
# Outputs that only the netlist drives (scan chain ends) become inner wires
# of the copy, so both designs have the same ports.
set input [open $netlist]
set text [read $input]
close $input
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> span]} {
    puts stderr "eqcheck.tcl: no module $top in $netlist"
    exit 4
}
set ports [lmap name [split [string range $text {*}$span] ,] {string trim $name}]
set kept [lmap name $ports {expr {$name in $remove ? [continue] : $name}}]
set text [string replace $text {*}$span "\n    [join $kept ",\n    "]"]
foreach port $remove {
    regsub -all "\\moutput((\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;)" $text {wire\1} text
}
set output [open $out/net/net.v w]
puts -nonewline $output $text
close $output

# HINTS
if {$stages ne "" && [file isdirectory $stages]} {
    foreach path [glob -nocomplain -directory $stages *] {
        file copy $path $out/st
    }
}

# JOB
proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {ref/ref.v ref/ref.v.boxes}]"
puts $job "  - [yaml_list {net/net.v ref/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
if {[llength $clocks] > 1} {
    # Several clocks: glitches and crossings are left to the crossing checks.
    puts $job "control_rule: off"
}
if {[llength $hold]} {
    puts $job "constants: {[join [lmap {name value} $hold {format {%s: %s} $name $value}] {, }]}"
}
if {[llength [glob -nocomplain -directory $out/st *]]} {
    puts $job "hints: [yaml_list st]"
}
puts $job "budget_wall_s: $budget"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# RUN
# Only exit 0 is a proof. 1 is a difference, and 2 is no answer within the
# budget, which can hide a real fault.
cd $out
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
    set code 1
    set error [dict get $options -errorcode]
    if {[lindex $error 0] eq "CHILDSTATUS"} {
        set code [lindex $error 2]
    }
}
puts "eqcheck.tcl: exit $code ([expr {$code == 0 ? {equivalent} : {not proved}}])"
exit $code
