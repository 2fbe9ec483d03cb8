# PIN ACCESS TO THE REGISTER FILES
# Sourced by the route stage ahead of detailed routing where PIN_ACCESS is
# set. The 128-row register file's M4 supply bars start 24 nm from its
# signal pins, so any metal of a pin's net that reaches further into the
# macro than the pin, such as a via pad or its area patch, comes nearer a
# bar than the technology allows. Vias on V3 and V4 are kept off a strip
# along the pin edge, so a pin is entered on M4 from outside the macro.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set outward [expr {round($::env(PIN_KEEPOUT_OUT) * $dbu)}]
set inward [expr {round($::env(PIN_KEEPOUT_IN) * $dbu)}]
set cut_layers {}
foreach name $::env(PIN_KEEPOUT_LAYERS) {
    lappend cut_layers [$tech findLayer $name]
}

set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set macro [$inst getBBox]
    set pin_x0 {}
    set pin_y0 {}
    set pin_y1 {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        lappend pin_x0 [$pin xMin]
        lappend pin_y0 [$pin yMin]
        lappend pin_y1 [$pin yMax]
    }
    set y0 [expr {[tcl::mathfunc::min {*}$pin_y0] - $outward}]
    set y1 [expr {[tcl::mathfunc::max {*}$pin_y1] + $outward}]

    # pins on the west edge unless mirrored
    if {[tcl::mathfunc::min {*}$pin_x0] == [$macro xMin]} {
        set x0 [expr {[$macro xMin] - $outward}]
        set x1 [expr {[$macro xMin] + $inward}]
    } else {
        set x0 [expr {[$macro xMax] - $inward}]
        set x1 [expr {[$macro xMax] + $outward}]
    }
    foreach layer $cut_layers {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
    incr strips
}
puts "pin access: via keep-out on $::env(PIN_KEEPOUT_LAYERS) along the pin edge of $strips $::env(MACRO_MASTER)"
