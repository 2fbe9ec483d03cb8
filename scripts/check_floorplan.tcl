source $::env(KIT_TCL)
source $::env(FLOW_DIR)/scan.tcl

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $KIT_MACRO_LEF
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    incr ::misses
    puts "check_floorplan: MISS $text"
}

proc note {text} {
    puts "check_floorplan: $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect $::env(CORE_ASPECT)
foreach {name box} [list die $die core $core] {
    set ratio [expr {double([$box dx]) / [$box dy]}]
    note [format "%s %.2f x %.2f um, ratio %.3f" $name [um [$box dx]] [um [$box dy]] $ratio]
    if {abs($ratio - $aspect) > 0.01 * $aspect} {
        miss [format "%s ratio %.3f, target %s" $name $ratio $aspect]
    }
}

# UTILIZATION
# Standard cells and macros over the core, without taps and endcaps. Only the
# floorplan database is held to the target, since placement adds buffers.
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} {
            incr placed_cells
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set stitched [expr {$placed_cells > 0}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %d cells placed" \
    $utilization $cell_area $macro_area $core_area $placed_cells]
if {!$stitched && abs($utilization - $::env(CORE_UTILIZATION)) > 0.5} {
    miss [format "floorplan utilization %.1f%%, target %s%%" $utilization $::env(CORE_UTILIZATION)]
}

# MACROS
set grid [$tech getManufacturingGrid]
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set macros {}
set band {}
set filters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [plain_name $inst]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        miss "$name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        miss "$name off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name outside the core"
    }
    if {[regexp {u_commit_filter.*\[([0-9]+)\]} $name -> copy]} {
        dict set filters $copy $inst
    } else {
        lappend band [list [$box xMin] $inst]
    }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
    set first [lindex $macros $index]
    set a [$first getBBox]
    foreach second [lrange $macros [expr {$index + 1}] end] {
        set b [$second getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            miss "[plain_name $first] overlaps [plain_name $second]"
        }
    }
}

# The band fills the top of the core in pairs: the west macro of each pair
# mirrored, both pin edges facing a shared channel, pairs back to back from
# the west edge to the east edge. Every channel gets an equal share of the
# width that the macros leave, within two M5 tracks of snapping.
set band [lmap entry [lsort -integer -index 0 $band] { lindex $entry 1 }]
set pitch [expr {round(0.1 * $dbu)}]
set pair_count [expr {([llength $band] + 1) / 2}]
set macro_width [um [[[lindex $band 0] getMaster] getWidth]]
set channel_target [expr {([um [$core dx]] - 2 * $pair_count * $macro_width) / $pair_count}]
set previous_east ""
set channels {}
foreach {west east} $band {
    foreach inst [list $west $east] {
        if {$inst ne "" && [$core yMax] - [[$inst getBBox] yMax] > $pitch} {
            miss "[plain_name $inst] top edge [format %.3f [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]] um below the core"
        }
    }
    if {[$west getOrient] ne "MY"} {
        miss "[plain_name $west] is [$west getOrient], the west macro of a pair must be MY"
    }
    if {$previous_east eq "" && [[$west getBBox] xMin] - [$core xMin] > $pitch} {
        miss "[plain_name $west] is not on the west edge"
    }
    if {$previous_east ne "" && [[$west getBBox] xMin] - [[$previous_east getBBox] xMax] > $pitch} {
        miss "[plain_name $west] does not meet the pair before it"
    }
    if {$east eq ""} {
        set previous_east $west
        continue
    }
    if {[$east getOrient] ne "R0"} {
        miss "[plain_name $east] is [$east getOrient], the east macro of a pair must be R0"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $channel_target) > 0.1} {
        miss [format "channel of %.2f um after %s, target %.2f um" $channel [plain_name $west] $channel_target]
    }
    lappend channels $channel
    set previous_east $east
}
if {[$core xMax] - [[$previous_east getBBox] xMax] > $pitch} {
    miss "the band ends [format %.2f [um [expr {[$core xMax] - [[$previous_east getBBox] xMax]}]]] um short of the east edge"
}
set band_bottom [[[lindex $band 0] getBBox] yMin]
note [format "band: %d macros in %d pairs, channels of %.2f to %.2f um" [llength $band] $pair_count \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]

# The filter group stands in the south-east corner below the band: F0 over
# F1 flush with the east edge, both R0 with pins west, and F2 mirrored
# beside F1, its pin edge facing F1 across a channel as wide as the band's.
if {[lsort -integer [dict keys $filters]] ne {0 1 2}} {
    miss "filter copies [dict keys $filters], three wanted"
} else {
    lassign [lmap copy {0 1 2} { [dict get $filters $copy] getBBox }] f0 f1 f2
    foreach copy {0 1} {
        set inst [dict get $filters $copy]
        if {[$inst getOrient] ne "R0"} {
            miss "[plain_name $inst] is [$inst getOrient], F$copy faces west (R0)"
        }
        if {[$core xMax] - [[$inst getBBox] xMax] > $pitch} {
            miss "[plain_name $inst] is not on the east edge"
        }
    }
    if {[$f1 yMin] - [$core yMin] > $pitch} {
        miss "F1 is not on the south edge"
    }
    if {[$f0 yMin] <= [$f1 yMax] || [$f0 yMin] - [$f1 yMax] > 5 * $pitch} {
        miss "F0 does not stand one row above F1"
    }
    set inst [dict get $filters 2]
    if {[$inst getOrient] ne "MY"} {
        miss "[plain_name $inst] is [$inst getOrient], F2 faces east (MY)"
    }
    if {abs([$f2 yMin] - [$f1 yMin]) > $pitch} {
        miss "F2 is not beside F1"
    }
    set channel [um [expr {[$f1 xMin] - [$f2 xMax]}]]
    if {abs($channel - $channel_target) > 0.1} {
        miss [format "filter channel of %.2f um, target %.2f um" $channel $channel_target]
    }
    set strip [um [expr {$band_bottom - [$f0 yMax]}]]
    if {$strip < $::env(FILTER_STRIP)} {
        miss [format "%.2f um between band and filter group, at least %s wanted" $strip $::env(FILTER_STRIP)]
    }
    note [format "filter group: channel of %.2f um, %.2f um below the band" $channel $strip]
}

# KEEP-OUTS
# No cell may lie in a macro's halo. Taps and endcaps sit at the row ends
# beside it, so they count too.
set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout lx ly ux uy
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
            if {[incr intruders] <= 5} {
                miss "[plain_name $inst] lies in a macro keep-out"
            }
            break
        }
    }
}
if {$intruders > 5} {
    miss "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# PINS
set sides {
    bottom {ld* st* sfc_ready}
    top    {rsp*}
    right  {cmt_* ret* sq_* rex*}
    left   {apb_* scan_* clk_* rst_*}
}
set pin_layers {M3 M4 M5}
set counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        miss "port $name has no side"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        miss "port $name is not placed"
        continue
    }
    set box [[lindex [[lindex $bpins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] <= [$die yMin]} {
        set side bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        set side top
    } elseif {[$box xMax] >= [$die xMax]} {
        set side right
    } else {
        set side left
    }
    dict incr counts $side
    if {$side ne $wanted} {
        miss "port $name on the $side edge, wanted $wanted"
    }
    if {$layer ni $pin_layers} {
        miss "port $name on $layer"
    }
}
note "pins by edge: $counts"

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7. The supply pins are on M9.
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split $::env($setting) -] low high
    foreach layer [list $low $high] {
        if {![regexp {^M([1-7])$} $layer]} {
            miss "$setting reaches $layer"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            miss "net [$net getName] routed on [$layer getName]"
            break
        }
    }
}
foreach name {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach shape [$bpin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    if {[dict keys $layers] ne "M9"} {
        miss "$name pins on [dict keys $layers]"
    }
}

# SCAN CHAINS
# Each chain is traced from its scan input through SI pins, across any
# buffers that repair put on the way, to its scan output.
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
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$pin getMTerm] getName] eq "SI"} {
                    lappend found $inst
                }
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

if {$stitched} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set flops $inst 1
        } elseif {[string match DFF* $master]} {
            miss "[plain_name $inst] ($master) has no scan"
        }
    }
    set chain_count 0
    set lengths {}
    set seen {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        incr chain_count
        set net [$bterm getNet]
        set order {}
        set end ""
        while {$net ne "NULL" && $net ne ""} {
            set next [scan_next $net]
            if {[llength $next] != 1} {
                miss "chain $index: [llength $next] successors after [llength $order] flops"
                break
            }
            set next [lindex $next 0]
            if {[string match *dbBTerm* $next]} {
                set end [$next getName]
                break
            }
            if {[dict exists $seen $next]} {
                miss "chain $index: [plain_name $next] in two chains"
                break
            }
            dict set seen $next 1
            lappend order $next
            set net [[$next findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$index\]"} {
            miss "chain $index ends at '$end'"
        }
        set domains [lsort -unique [lmap flop $order { scan_clock_root [$flop findITerm CLK] }]]
        if {[llength $domains] != 1} {
            miss "chain $index spans clocks $domains"
        }
        set last [lindex $order end]
        set source [scan_data_source $last]
        if {[regexp {sync.*stage\[0\]} [plain_name $last]]
            || ($source ne "" && [scan_clock_root [$source findITerm CLK]] ne [lindex $domains 0])} {
            miss "chain $index ends on the synchronizer first stage [plain_name $last]"
        }
        dict lappend lengths [lindex $domains 0] [llength $order]
    }
    if {$chain_count != $::env(SCAN_CHAINS)} {
        miss "$chain_count chains, target $::env(SCAN_CHAINS)"
    }
    if {[dict size $seen] != [dict size $flops]} {
        miss "[expr {[dict size $flops] - [dict size $seen]}] scan flops on no chain"
    }
    dict for {domain sizes} $lengths {
        set sizes [lsort -integer $sizes]
        note "chains on $domain: [llength $sizes], [lindex $sizes 0] to [lindex $sizes end] flops"
        if {[lindex $sizes end] - [lindex $sizes 0] > 1} {
            miss "chains on $domain differ by [expr {[lindex $sizes end] - [lindex $sizes 0]}] flops"
        }
    }

    # Every SE pin must hang on the scan_en tree, behind an even number of
    # inverters.
    set enable_pins 0
    set inverted_pins 0
    set nets [list [[$block findBTerm scan_en] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net parity]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
                if {$parity} {
                    incr inverted_pins
                } else {
                    incr enable_pins
                }
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet] [expr {$parity ^ [string match INV* $master]}]
                    }
                }
            }
        }
    }
    if {$inverted_pins} {
        miss "$inverted_pins SE pins see scan_en inverted"
    }
    if {$enable_pins != [dict size $flops]} {
        miss "scan_en reaches $enable_pins of [dict size $flops] scan flops"
    }
    note "scan: $chain_count chains, [dict size $seen] flops, scan_en on $enable_pins"
}

if {$misses} {
    puts "check_floorplan: FAIL, $misses misses in [file tail $::env(DEF_FILE)]"
    exit 1
}
puts "check_floorplan: PASS [file tail $::env(DEF_FILE)]"
exit 0
