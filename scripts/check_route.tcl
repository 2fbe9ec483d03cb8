source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Items carry the product's sign-off name, as sign-off's own keys do.
set name [expr {[info exists ::env(SIGNOFF_NAME)] ? $::env(SIGNOFF_NAME) : "sfc"}]

# PENDING ITEMS
# A fault passes only while signoff/pending lists it under sign-off's key.
set pending {}
if {[file exists signoff/pending]} {
    set input [open signoff/pending]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $input
}

proc listed {item} {
    foreach key $::pending {
        if {[string match $key $item] || [string match $item $key]} {
            return 1
        }
    }
    return 0
}

set failed 0
proc verdict {item count text} {
    set result PASS
    if {$count > 0} {
        set result [expr {[listed $item] ? "OPEN" : "FAIL"}]
    }
    if {$result eq "FAIL"} {
        incr ::failed
    }
    puts [format "check_route: %s %s %d %s" $result $item $count $text]
}

# ROUTER MARKERS
# The finish stage ran the router's checker after fill and wrote each marker.
set markers 0
set input [open $::env(DRC_REPORT)]
foreach line [split [read $input] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $input
verdict $name:routing:rules/* $markers "router markers after fill"

# UNROUTED NETS
# Every signal net with a driver and a load has wires.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        if {$unrouted < 10} {
            puts "check_route: unrouted [$net getName]"
        }
        incr unrouted
    }
}
verdict $name:routing:opens $unrouted "signal nets without wires"

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL" || [$pin getNet] eq ""} {
            if {$unconnected < 10} {
                puts "check_route: [$inst getName]/[[$pin getMTerm] getName] has no supply net"
            }
            incr unconnected
        }
    }
}
verdict $name:grid:* $unconnected "supply pins on no net"

# MACROS
# Each macro lies inside the core, on the manufacturing grid, and clear of
# every other macro.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || $x % $grid != 0 || $y % $grid != 0} {
        puts "check_route: [$inst getName] lies outside the core or off the grid"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "check_route: [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
}
verdict $name:macros:* $illegal "illegal macros of [llength $macros]"

exit [expr {$failed ? 1 : 0}]
