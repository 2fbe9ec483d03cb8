#!/usr/bin/env tclsh

# Takes netlists (.v), DEF files (.def, .def.gz) and, inside a layout tool
# session, databases (.odb). Files come as arguments, or in CHECK_SLVT_FILES
# where the session passes no arguments.
set files $argv
if {![llength $files] && [info exists env(CHECK_SLVT_FILES)]} {
    set files $env(CHECK_SLVT_FILES)
}
if {![llength $files]} {
    puts stderr "usage: tclsh scripts/check_slvt.tcl FILE..."
    exit 2
}

# SLVT CELL NAMES
# Every master of the kit's SLVT libraries, besides the _SL name suffix, so a
# cell renamed or copied into another library is still caught.
set slvt_cells [dict create]
if {[info exists env(FLOW_HOME)]} {
    foreach path [glob -nocomplain [file join $env(FLOW_HOME) platforms asap7 lef *_SL_*.lef]] {
        set input [open $path]
        foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $input]] {
            dict set slvt_cells $name 1
        }
        close $input
    }
}

proc is_slvt {master} {
    global slvt_cells
    return [expr {[string match *_ASAP7_75t_SL $master] || [dict exists $slvt_cells $master]}]
}

proc read_text {path} {
    set input [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $input
    }
    set text [read $input]
    close $input
    return $text
}

# Instances of a structural netlist: a master, an instance name (plain or
# escaped) and an opening parenthesis.
proc netlist_masters {path} {
    set found {}
    set pattern {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(}
    foreach {match master instance} [regexp -all -inline -line $pattern [read_text $path]] {
        if {$master ni {module input output inout wire reg assign}} {
            lappend found $instance $master
        }
    }
    return $found
}

proc def_masters {path} {
    set text [read_text $path]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        return {}
    }
    set found {}
    set section [string range $text $start $end]
    foreach {match instance master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $section] {
        lappend found $instance $master
    }
    return $found
}

proc database_masters {path} {
    if {[info commands read_db] eq ""} {
        error "$path is a database: run this script inside the layout tool"
    }
    read_db $path
    set found {}
    foreach inst [[[[ord::get_db] getChip] getBlock] getInsts] {
        lappend found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# CHECK
set failed 0
foreach path $files {
    switch -glob -- $path {
        *.odb               { set masters [database_masters $path] }
        *.def - *.def.gz    { set masters [def_masters $path] }
        default             { set masters [netlist_masters $path] }
    }
    set count [expr {[llength $masters] / 2}]
    set bad {}
    foreach {instance master} $masters {
        if {[is_slvt $master]} {
            lappend bad "$instance $master"
        }
    }
    if {$count == 0} {
        puts "check_slvt: FAIL $path holds no instances"
        incr failed
    } elseif {[llength $bad]} {
        puts "check_slvt: FAIL $path has [llength $bad] SLVT instances of $count"
        foreach line [lrange $bad 0 19] {
            puts "  $line"
        }
        incr failed
    } else {
        puts "check_slvt: PASS $path, $count instances, none SLVT"
    }
}
exit [expr {$failed ? 1 : 0}]
