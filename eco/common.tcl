# DESIGN ACCESS
proc block {} {
    return [ord::get_db_block]
}

proc must_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco: no instance $name"
    }
    return $inst
}

proc must_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Register instances carry the synthesized cell suffix, such as
# u_regs.partial_off$_SDFFE_PP0P_, so a register is found by its RTL name.
proc register {name} {
    set name [string map {[ \\[ ] \\]} $name]
    set found {}
    foreach inst [[block] getInsts] {
        set inst_name [$inst getName]
        if {[string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: register $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_inst {net} {
    set iterm [driver $net]
    if {$iterm eq ""} {
        error "eco: net [$net getName] has no cell driver"
    }
    return [$iterm getInst]
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

# Buffers and hold delay cells pass a value on unchanged, and so does a
# pair of inverters that timing repair put in. The logic net of a pin is
# found by walking back through them.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
    return [string match INV* [master_name $inst]]
}

proc logic_net {net} {
    while {1} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return $net
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set net [pin_net $inst A]
            continue
        }
        if {[is_inverter $inst]} {
            set before [driver [pin_net $inst A]]
            if {$before ne "" && [is_inverter [$before getInst]]} {
                set net [pin_net [$before getInst] A]
                continue
            }
        }
        return $net
    }
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [input_pins $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

# The pin of inst that is connected to net.
proc pin_on {inst net} {
    set found {}
    foreach iterm [input_pins $inst] {
        if {[$iterm getNet] eq $net} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$inst getName] has [llength $found] pins on [$net getName]"
    }
    return [lindex $found 0]
}

# SNAPSHOT
# Every instance's master and place, and every net's pins, so that the
# changed cells and nets can be listed afterwards.
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
}

proc take_snapshot {} {
    set ::eco_masters {}
    set ::eco_places {}
    set ::eco_pins {}
    foreach inst [[block] getInsts] {
        dict set ::eco_masters [$inst getName] [master_name $inst]
        dict set ::eco_places [$inst getName] [$inst getLocation]
    }
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        dict set ::eco_pins [$net getName] [net_pins $net]
    }
}

proc is_filler {inst} {
    return [string match FILLER* [master_name $inst]]
}

proc new_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::eco_masters [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Nets whose pins changed since the snapshot, or whose cells moved or
# changed master.
proc changed_nets {} {
    set found {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {![dict exists $::eco_places $inst_name]
                    || [dict get $::eco_places $inst_name] ne [[$iterm getInst] getLocation]
                    || [dict get $::eco_masters $inst_name] ne [master_name [$iterm getInst]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            lappend found $net
        }
    }
    return $found
}

# PLACING NEW CELLS IN FILLED ROWS
# The rows of the routed start are filled. A new cell takes the run of
# filler cells nearest to its place that is wide enough; only the fillers
# under it are removed, and the gap it leaves is filled again afterwards.
proc filler_rows {} {
    set rows {}
    foreach inst [[block] getInsts] {
        if {![is_filler $inst]} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        dict lappend rows $y [list $x [expr {$x + $width}] [$inst getName]]
    }
    set ::eco_filler_rows {}
    dict for {y fillers} $rows {
        dict set ::eco_filler_rows $y [lsort -integer -index 0 $fillers]
    }
    set ::eco_row_orient {}
    foreach row [[block] getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set ::eco_row_orient $row_y [$row getOrient]
        set ::eco_site_width [[$row getSite] getWidth]
    }
    set ::eco_removed_fillers {}
}

proc place_in_fill {inst x y} {
    set width [[$inst getMaster] getWidth]
    set site $::eco_site_width
    set best {}
    dict for {row_y fillers} $::eco_filler_rows {
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        # runs of abutting fillers
        set start ""
        set end ""
        set runs {}
        foreach filler $fillers {
            lassign $filler low high
            if {$start ne "" && $low == $end} {
                set end $high
            } else {
                if {$start ne ""} {
                    lappend runs [list $start $end]
                }
                set start $low
                set end $high
            }
        }
        if {$start ne ""} {
            lappend runs [list $start $end]
        }
        foreach run $runs {
            lassign $run low high
            if {$high - $low < $width} continue
            set place [expr {min(max($x, $low), $high - $width)}]
            set place [expr {$low + (($place - $low) / $site) * $site}]
            set cost [expr {abs($place - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place $row_y]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no filler run takes [$inst getName]"
    }
    lassign $best cost place row_y

    set kept {}
    foreach filler [dict get $::eco_filler_rows $row_y] {
        lassign $filler low high name
        if {$high > $place && $low < $place + $width} {
            set filler_inst [must_inst $name]
            lappend ::eco_removed_fillers $name
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    dict set ::eco_filler_rows $row_y $kept

    $inst setOrient [dict get $::eco_row_orient $row_y]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    return [expr {$cost / 1000.0}]
}

# Mean place of a list of instances, in database units.
proc mean_place {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
