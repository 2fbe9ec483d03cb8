source $::env(KIT_TCL)
source $::env(FLOW_DIR)/scan.tcl

set def_name [file tail $::env(DEF_FILE)]
if {[catch {
    read_lef $KIT_TECH_LEF
    foreach lef $KIT_CELL_LEFS {
        read_lef $lef
    }
    read_lef $KIT_MACRO_LEF
    read_def $::env(DEF_FILE)
} message]} {
    puts "check_spares: FAIL cannot read $def_name: $message"
    exit 1
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {group text} {
    dict incr ::misses $group
    puts "check_spares: MISS $text"
}

proc note {text} {
    puts "check_spares: $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_open {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" || $net eq ""}
}

# Port behind a net through buffers and inverters, with the number of
# inversions on the way, or "" when logic comes first.
proc port_behind {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                break
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
            return ""
        }
        if {[string match *INV $kind]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# EXPECTED CLUSTERS
lassign $::env(SPARE_GRID) columns rows
lassign $::env(SPARE_TIE) tie_master tie_pin
set clusters {}
for {set index 0} {$index < $columns * $rows} {incr index} {
    dict set clusters [format g%02d $index] $::env(SPARE_CLOCK)
}
foreach {name clock x y} $::env(SPARE_SITES) {
    dict set clusters $name $clock
}
set mix [dict create tie $tie_master]
foreach {kind master} $::env(SPARE_MIX) {
    dict set mix $kind $master
}
set flop_kinds {}
set gate_kinds {}
dict for {kind master} $mix {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL" || $lib_master eq ""} {
        puts "check_spares: FAIL no master $master in the kit"
        exit 1
    }
    if {[$lib_master isSequential]} {
        lappend flop_kinds $kind
    } elseif {$kind ne "tie"} {
        lappend gate_kinds $kind
    }
}
note "expected: [dict size $clusters] clusters of [dict size $mix] cells ([llength $flop_kinds] flops, [llength $gate_kinds] gates and a tie cell)"

# INVENTORY
# Fillers, decaps and taps are left out by their LEF class, since the fill
# of the routed layout also takes the LVT fillers.
set spares {}
set by_master {}
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
set macros {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
        lappend others $inst
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    if {![regexp {^spare_([^_]+)_([^_]+)$} $name -> cluster kind]
        || ![dict exists $clusters $cluster] || ![dict exists $mix $kind]} {
        miss clusters "$name is no cell of the spare mix"
        continue
    }
    # Repair may size a spare flop, which cannot be dont_touch, so a flop
    # is held to its function and a gate to its master.
    set expected [dict get $mix $kind]
    if {$kind in $flop_kinds} {
        regexp {^([A-Z0-9]+)x} $expected -> expected_stem
        if {![regexp {^([A-Z0-9]+)x} $master_name -> stem] || $stem ne $expected_stem} {
            miss clusters "$name is $master_name, the mix has a $expected_stem flop"
        }
    } elseif {$master_name ne $expected} {
        miss clusters "$name is $master_name, the mix has $expected"
    }
    if {![$inst isPlaced]} {
        miss clusters "$name is not placed"
    }
    dict set spares $cluster $kind $inst
    dict incr by_master $master_name
}

set spare_count 0
dict for {cluster clock} $clusters {
    if {![dict exists $spares $cluster]} {
        miss clusters "cluster $cluster has none of its [dict size $mix] cells"
        continue
    }
    set cells [dict get $spares $cluster]
    incr spare_count [dict size $cells]
    foreach kind [dict keys $mix] {
        if {![dict exists $cells $kind]} {
            miss clusters "cluster $cluster has no $kind"
        }
    }
    set sum_x 0
    set sum_y 0
    dict for {kind inst} $cells {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [dict size $cells]
    note [format "cluster %-4s %-8s %2d cells around (%6.2f, %6.2f) um" $cluster $clock $count \
        [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}
note "spares: $spare_count cells in [dict size $spares] of [dict size $clusters] clusters, [format %.2f $spare_area] um2"
foreach master [lsort [dict keys $by_master]] {
    note [format "  %-22s %4d" $master [dict get $by_master $master]]
}

# UTILIZATION
# As the floorplan counts it, cells and macros over the core without taps.
# Fill is left out too, so that the figure compares with the placed one.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
note [format "utilization %.2f%% with spares, %.2f%% without (cells %.1f um2, of them spares %.2f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}] \
    $cell_area $spare_area $macro_area $core_area]

# TIES AND OPEN OUTPUTS
# A tie net may carry its cluster's spare inputs only, and a gate output
# may hang on a net of its own at most.
# USED SPARES
# A metal-only fix names the spares it wired in its map (first column).
# Those must be wired, and every other spare must stay tied and open.
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    if {[catch {open $::env(USED_SPARES)} input]} {
        puts "check_spares: FAIL cannot read $::env(USED_SPARES)"
        exit 1
    }
    foreach line [split [read $input] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "spare,*" $line]} continue
        lappend used [lindex [split $line ,] 0]
    }
    close $input
    if {![llength $used]} {
        puts "check_spares: FAIL $::env(USED_SPARES) names no spare"
        exit 1
    }
    note "used: [llength $used] spares in [file tail $::env(USED_SPARES)]"
}
set found_used {}

set enable_port $::env(SPARE_SCAN_EN)
set spare_flops {}
dict for {cluster cells} $spares {
    set tie [expr {[dict exists $cells tie] ? [dict get $cells tie] : ""}]
    set tie_net [expr {$tie eq "" ? "NULL" : [[$tie findITerm $tie_pin] getNet]}]
    if {$tie eq ""} {
        set tie_net ""
    } elseif {$tie_net eq "NULL" || [$tie_net getName] ne "spare_${cluster}_tie_lo"} {
        miss ties "[plain_name $tie] pin $tie_pin is not on spare_${cluster}_tie_lo"
        set tie_net ""
    } else {
        foreach bterm [$tie_net getBTerms] {
            miss ties "spare_${cluster}_tie_lo reaches port [$bterm getName]"
        }
        foreach pin [$tie_net getITerms] {
            set inst [$pin getInst]
            if {$inst eq $tie && [[$pin getMTerm] getName] eq $tie_pin} continue
            if {[$pin isOutputSignal]} {
                miss ties "spare_${cluster}_tie_lo is also driven by [plain_name $inst]"
            } elseif {![string match spare_${cluster}_* [plain_name $inst]]} {
                miss ties "spare_${cluster}_tie_lo feeds [plain_name $inst]/[[$pin getMTerm] getName]"
            }
        }
    }

    dict for {kind inst} $cells {
        if {$kind eq "tie"} continue
        set name [plain_name $inst]
        set in_use [expr {$name in $used}]
        if {$in_use} {
            lappend found_used $name
        }
        if {$kind in $flop_kinds} {
            lappend spare_flops [list $inst $cluster $in_use]
            if {$in_use} {
                if {$tie_net ne "" && [[$inst findITerm D] getNet] eq $tie_net} {
                    miss used "$name is in the map, but its D is still on spare_${cluster}_tie_lo"
                }
            } elseif {$tie_net eq "" || [[$inst findITerm D] getNet] ne $tie_net} {
                miss flops "$name D is not on spare_${cluster}_tie_lo"
            }
            set root [scan_clock_root [$inst findITerm CLK]]
            if {$root ne [dict get $clusters $cluster]} {
                miss flops "$name is clocked from $root, cluster $cluster is on [dict get $clusters $cluster]"
            }
            set enable [port_behind [[$inst findITerm SE] getNet]]
            if {[lindex $enable 0] ne $enable_port || [lindex $enable 1] % 2} {
                miss flops "$name SE is not on the $enable_port tree"
            }
            continue
        }
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin_name [$mterm getName]
            if {$in_use} {
                if {[$pin isInputSignal] && $tie_net ne "" && [$pin getNet] eq $tie_net} {
                    miss used "$name is in the map, but its input $pin_name is still on spare_${cluster}_tie_lo"
                } elseif {[$pin isOutputSignal] && ([is_open $pin]
                        || [llength [[$pin getNet] getITerms]] + [llength [[$pin getNet] getBTerms]] < 2)} {
                    miss used "$name is in the map, but its output $pin_name drives nothing"
                }
                continue
            }
            if {[$pin isInputSignal]} {
                if {$tie_net eq "" || [$pin getNet] ne $tie_net} {
                    miss ties "$name input $pin_name is not on spare_${cluster}_tie_lo"
                }
            } elseif {![is_open $pin]} {
                set net [$pin getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > 0} {
                    miss outputs "$name output $pin_name drives net [plain_name $net] with $loads other pins"
                }
            }
        }
    }
}

foreach name $used {
    if {$name ni $found_used} {
        miss used "$name is in the map, but is no spare of the layout"
    }
}

# CLOCK SINKS
set macro_clock_pins [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : ""}]
set domain_of {}
set sinks {}
foreach inst [concat $others [lmap entry $spare_flops { lindex $entry 0 }]] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
    set root [scan_clock_root [$inst findITerm CLK]]
    dict set domain_of $inst $root
    dict incr sinks $root
}
foreach inst $macros {
    foreach pin_name $macro_clock_pins {
        set pin [$inst findITerm $pin_name]
        if {$pin ne "NULL" && $pin ne ""} {
            dict incr sinks [scan_clock_root $pin]
        }
    }
}
dict for {root count} $sinks {
    set spare_count 0
    foreach entry $spare_flops {
        if {[dict get $domain_of [lindex $entry 0]] eq $root} {
            incr spare_count
        }
    }
    note "clock $root: $count sinks (register and macro clock pins), $spare_count of them spare flops"
}

# SCAN CHAINS
# Each chain is followed from its scan input along SI pins, across the
# buffers and inverters that repair put on the way, to its scan output.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    lappend found $inst
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && ![is_open $out]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chain_of {}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    incr chain_count
    set net [$bterm getNet]
    set order {}
    set end ""
    while {$net ne "NULL" && $net ne ""} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            miss chains "chain $index: [llength $next] successors after [llength $order] flops"
            break
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            set end [$next getName]
            break
        }
        if {[dict exists $chain_of $next]} {
            miss chains "chain $index: [plain_name $next] in two chains"
            break
        }
        dict set chain_of $next [list $index [llength $order]]
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        miss chains "chain $index ends at '$end'"
    }
    set domains [lsort -unique [lmap flop $order {
        expr {[dict exists $domain_of $flop] ? [dict get $domain_of $flop] : "unknown"}
    }]]
    if {[llength $domains] != 1} {
        miss chains "chain $index spans clocks $domains"
    }
    set last [lindex $order end]
    if {$last ne "" && [string match spare_* [plain_name $last]]} {
        miss chains "chain $index ends on spare flop [plain_name $last]"
    }
    set spare_names [lmap flop $order {
        if {![string match spare_* [plain_name $flop]]} continue
        plain_name $flop
    }]
    dict lappend lengths [lindex $domains 0] [list $index [llength $order] [llength $spare_names]]
}
if {$chain_count != $::env(SCAN_CHAINS)} {
    miss chains "$chain_count chains, $::env(SCAN_CHAINS) wanted"
}
dict for {domain chains} $lengths {
    set chains [lsort -integer -index 0 $chains]
    set sizes [lsort -integer [lmap chain $chains { lindex $chain 1 }]]
    note "chains on $domain: [llength $chains], [lindex $sizes 0] to [lindex $sizes end] flops"
    note "  chain:flops/spares [join [lmap chain $chains { format %d:%d/%d {*}$chain }]]"
    if {[lindex $sizes end] - [lindex $sizes 0] > 1} {
        miss chains "chains on $domain differ by [expr {[lindex $sizes end] - [lindex $sizes 0]}] flops"
    }
}
foreach entry $spare_flops {
    lassign $entry flop cluster
    if {![dict exists $chain_of $flop]} {
        miss chains "[plain_name $flop] is on no chain"
    }
}

# CHANNELS
# A channel is the gap between two macros side by side that face each
# other with no macro between them. Gaps narrower than both halos hold no
# cells, such as those between the band's pairs, and are left out.
set halo [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set boxes [lmap inst $macros {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set channels {}
foreach west $boxes {
    foreach east $boxes {
        lassign $west wx0 wy0 wx1 wy1
        lassign $east ex0 ey0 ex1 ey1
        set y0 [expr {max($wy0, $ey0)}]
        set y1 [expr {min($wy1, $ey1)}]
        if {$ex0 - $wx1 <= 2 * $halo || $y1 <= $y0} continue
        set blocked 0
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox1 > $wx1 && $ox0 < $ex0 && $oy1 > $y0 && $oy0 < $y1} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend channels [list $wx1 $y0 $ex0 $y1]
        }
    }
}
set widths [lsort -real [lmap channel $channels { um [expr {[lindex $channel 2] - [lindex $channel 0]}] }]]
if {[llength $channels]} {
    note [format "channels: %d between facing macros, %.2f to %.2f um wide" [llength $channels] \
        [lindex $widths 0] [lindex $widths end]]
}

proc in_channel {x y} {
    foreach channel $::channels {
        lassign $channel x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# REACH
# Manhattan distance from each cell centre to the nearest spare of a kind.
# Gates and the grid clock's flops are reached from every standard cell.
# Each clock's spare flops are also reported from that clock's registers,
# which only the grid clock's must meet the bound.
set open_cells {}
set channel_cells {}
foreach inst $others {
    lassign [centre $inst] x y
    if {[in_channel $x $y]} {
        lappend channel_cells [list $inst $x $y]
    } else {
        lappend open_cells [list $inst $x $y]
    }
}
note "reach: [llength $open_cells] standard cells, [llength $channel_cells] more in channels"

proc worst_reach {cells targets} {
    set worst -1
    set worst_inst ""
    foreach cell $cells {
        lassign $cell inst x y
        set best ""
        foreach {tx ty} $targets {
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best ne "" && $best > $worst} {
            set worst $best
            set worst_inst $inst
        }
    }
    return [list $worst $worst_inst]
}

set bound $::env(SPARE_REACH)
proc report_reach {label cells channel_cells targets {bounded 1}} {
    if {![llength $cells]} {
        note "reach $label: no cells to reach"
        return
    }
    if {![llength $targets] && !$bounded} {
        note "reach $label: no spare left"
        return
    } elseif {![llength $targets]} {
        miss reach "reach $label: no spare to reach them with"
        return
    }
    lassign [worst_reach $cells $targets] worst inst
    lassign [centre $inst] x y
    set text [format "reach %-14s %6.2f um from %s at (%.2f, %.2f)" $label [um $worst] [plain_name $inst] [um $x] [um $y]]
    if {[llength $channel_cells]} {
        lassign [worst_reach $channel_cells $targets] channel_worst channel_inst
        append text [format ", in channels %.2f um (%s)" [um $channel_worst] [plain_name $channel_inst]]
    }
    if {!$bounded} {
        note "$text, not bound"
    } elseif {[um $worst] > $::bound} {
        miss reach "$text, bound $::bound um"
    } else {
        note $text
    }
}

# After a fix the reach is that of the spares left, and is reported only.
set bounded [expr {![llength $used]}]
foreach kind $gate_kinds {
    set targets {}
    dict for {cluster cells} $spares {
        if {[dict exists $cells $kind] && [plain_name [dict get $cells $kind]] ni $used} {
            lappend targets {*}[centre [dict get $cells $kind]]
        }
    }
    report_reach $kind $open_cells $channel_cells $targets $bounded
}

foreach clock [lsort -unique [dict values $clusters]] {
    set targets {}
    foreach entry $spare_flops {
        lassign $entry flop cluster in_use
        if {[dict get $clusters $cluster] eq $clock && !$in_use} {
            lappend targets {*}[centre $flop]
        }
    }
    set domain_cells {}
    set domain_channel_cells {}
    foreach cell $open_cells {
        if {[dict exists $domain_of [lindex $cell 0]] && [dict get $domain_of [lindex $cell 0]] eq $clock} {
            lappend domain_cells $cell
        }
    }
    foreach cell $channel_cells {
        if {[dict exists $domain_of [lindex $cell 0]] && [dict get $domain_of [lindex $cell 0]] eq $clock} {
            lappend domain_channel_cells $cell
        }
    }
    report_reach "flops $clock" $domain_cells $domain_channel_cells $targets [expr {$bounded && $clock eq $::env(SPARE_CLOCK)}]
    if {$clock eq $::env(SPARE_CLOCK)} {
        report_reach "flops any cell" $open_cells $channel_cells $targets $bounded
    }
}

# VERDICT
if {[dict size $misses]} {
    set groups [join [lmap {group count} $misses { format "%s %d" $group $count }] ", "]
    puts "check_spares: FAIL $def_name: $groups"
    exit 1
}
puts "check_spares: PASS $def_name"
exit 0
