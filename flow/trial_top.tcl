source $::env(KIT_TCL)
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

# DESIGN
# The cell LEFs are read for their site alone.
read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $::env(BLOCK_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(BLOCK_INSTANCE)]
set master [$inst getMaster]
set block_width [$master getWidth]
set block_height [$master getHeight]

# DIE
set margin [expr {round($::env(TRIAL_MARGIN) * $dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
source $KIT_TRACKS

# BLOCK
# The block's tracks were made by the same commands from its own origin, so
# an offset that is a multiple of every track pitch puts its pins on the
# top's tracks.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set step 1
foreach grid [$block getTrackGrids] {
    foreach axis {X Y} {
        for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
            lassign [$grid getGridPattern$axis $index] origin count pitch
            set step [expr {$step * $pitch / [gcd $step $pitch]}]
        }
    }
}
set offset [expr {max(1, $margin / $step) * $step}]
if {$offset > $margin} {
    error [format "trial_top: a margin of %.2f um is less than one track step of %.2f um" \
        [expr {double($margin) / $dbu}] [expr {double($step) / $dbu}]]
}
$inst setOrient R0
$inst setLocation $offset $offset
$inst setPlacementStatus FIRM
puts [format "trial_top: die %.2f x %.2f um, block at (%.2f, %.2f) um, track step %.2f um" \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
    [expr {double($offset) / $dbu}] [expr {double($offset) / $dbu}] [expr {double($step) / $dbu}]]

# PIN SHAPES
# Each signal pin of the block as layer and box in the top, read from the
# abstract.
set block_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend shapes [list [$layer getName] [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
                [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
        }
    }
    dict set block_pins [$mterm getName] $shapes
}

# TOP PINS
# A top pin faces its block pin across the margin, on the same layer and
# track, at the die edge nearest to it.
set block_lx $offset
set block_ly $offset
set block_ux [expr {$offset + $block_width}]
set block_uy [expr {$offset + $block_height}]
set placed 0
foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $block_pins $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || ![llength [dict get $block_pins $name]]} continue
    lassign [lindex [dict get $block_pins $name] 0] layer lx ly ux uy
    set distances [list [expr {$lx - $block_lx}] [expr {$block_ux - $ux}] [expr {$ly - $block_ly}] [expr {$block_uy - $uy}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    switch $side {
        0 { set x 0 }
        1 { set x $die_width }
        2 { set y 0 }
        3 { set y $die_height }
    }
    set min_width [[[ord::get_db_tech] findLayer $layer] getWidth]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double(max($ux - $lx, $min_width)) / $dbu}] [expr {double(max($uy - $ly, $min_width)) / $dbu}]] \
        -force_to_die_boundary
    incr placed
}
puts "trial_top: $placed top pins placed facing the block's pins"

# SUPPLY GRID
# The abstract blocks M1 to M9 over the whole die, so the block's M9 supply
# straps can only be met from above. Pad straps cross them and drop V9 cuts
# onto each one.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid top -layer $::env(SUPPLY_LAYER) -width $::env(SUPPLY_WIDTH) -spacing $::env(SUPPLY_SPACING) \
    -pitch $::env(SUPPLY_PITCH) -offset $::env(SUPPLY_OFFSET) -starts_with POWER
define_pdn_grid -name block -voltage_domains CORE -macro -instances $::env(BLOCK_INSTANCE)
add_pdn_connect -grid block -layers [list $::env(BLOCK_SUPPLY_LAYER) $::env(SUPPLY_LAYER)]
pdngen

# ROUTING
# Either router may stop on a pin that it cannot reach. The stop is counted
# as a miss, and the checks below still run on whatever was routed.
set failed 0
set listed {}
proc miss {text {kind ""}} {
    incr ::failed
    if {$kind ne ""} {
        dict incr ::listed $kind
        if {[dict get $::listed $kind] > 10} return
    }
    puts "trial_top: MISS $text"
}

set_routing_layers -signal $::env(SIGNAL_LAYERS)
file delete -force $out/congestion.rpt $out/drc.rpt
set routed 0
if {[catch {global_route -allow_congestion -congestion_report_file $out/congestion.rpt} message]} {
    miss "the global router stopped: $message"
} elseif {[catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]} {
    miss "the detailed router stopped: $message"
} else {
    set routed 1
}
write_db $out/$::env(TOP_DESIGN).odb
write_def $out/$::env(TOP_DESIGN).def

# CHECKS
proc overlaps {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && max($ax0, $bx0) < min($ax1, $bx1) && max($ay0, $by0) < min($ay1, $by1)}
}

# Wire segments and via layers of a routed net, as layer and box. The
# router's patches are left out, which can only make a pin look unreached.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    return $shapes
}

# True if a wire shape enters the block's outline anywhere but inside one of
# the pin's own shapes.
proc over_block {outline pin_shapes wire_shapes} {
    lassign $outline lx ly ux uy
    foreach shape $wire_shapes {
        lassign $shape layer x0 y0 x1 y1
        set x0 [expr {max($x0, $lx)}]
        set y0 [expr {max($y0, $ly)}]
        set x1 [expr {min($x1, $ux)}]
        set y1 [expr {min($y1, $uy)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set inside 0
        foreach pin $pin_shapes {
            lassign $pin pin_layer px0 py0 px1 py1
            if {$pin_layer eq $layer && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 1
        }
    }
    return 0
}

proc reached {pin_shapes wire_shapes} {
    foreach pin $pin_shapes {
        foreach shape $wire_shapes {
            if {[overlaps $pin $shape]} {
                return 1
            }
        }
    }
    return 0
}

# Global routing overflow and router markers, from the router's count and
# from its report.
proc report_items {path} {
    set input [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
    return $count
}
if {[file exists $out/congestion.rpt]} {
    set overflow [report_items $out/congestion.rpt]
    if {$overflow} {
        miss "global routing overflows on $overflow gcell edges"
    }
}
set markers 0
if {$routed} {
    if {![file exists $out/drc.rpt]} {
        error "trial_top: the router wrote no report $out/drc.rpt"
    }
    set markers [expr {max([detailed_route_num_drvs], [report_items $out/drc.rpt])}]
    set input [open $out/drc.rpt]
    set marked [lsort -unique [regexp -all -inline {net:[^\s]+} [read $input]]]
    close $input
    if {$markers} {
        set marked [string map {net: ""} [lrange $marked 0 4]]
        miss "$markers router markers on nets [join $marked {, }], listed in $out/drc.rpt"
    }
}

# Nets with two or more pins and no wires.
set nets 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        incr unrouted
        miss "net [$net getName] is not routed" unrouted
    }
}

# Block pins and top pins reached by their net's wires, and wires that
# cross the block.
set pins [dict size $block_pins]
set pins_reached 0
set ports 0
set ports_reached 0
set crossing 0
dict for {name pin_shapes} $block_pins {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        miss "block pin $name is on no net" pin
        continue
    }
    set shapes [wire_shapes $net]
    if {[reached $pin_shapes $shapes]} {
        incr pins_reached
    } else {
        miss "block pin $name is not reached by a wire of net [$net getName]" pin
    }
    if {[over_block [list $block_lx $block_ly $block_ux $block_uy] $pin_shapes $shapes]} {
        incr crossing
        miss "net [$net getName] has wires over the block away from pin $name" crossing
    }
    foreach bterm [$net getBTerms] {
        incr ports
        set port_shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend port_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[reached $port_shapes $shapes]} {
            incr ports_reached
        } else {
            miss "top pin [$bterm getName] is not reached by a wire" port
        }
    }
}

# Block supply straps that take at least one cut from the top grid.
set supply_report {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    set cuts {}
    if {$net ne "NULL" && $net ne ""} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    set straps 0
    set straps_reached 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $::env(BLOCK_SUPPLY_LAYER)} continue
            incr straps
            set lx [expr {[$box xMin] + $offset}]
            set ly [expr {[$box yMin] + $offset}]
            set ux [expr {[$box xMax] + $offset}]
            set uy [expr {[$box yMax] + $offset}]
            foreach cut $cuts {
                lassign $cut x y
                if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                    incr straps_reached
                    break
                }
            }
        }
    }
    if {!$straps || $straps_reached < $straps} {
        miss "supply pin [$mterm getName]: $straps_reached of $straps $::env(BLOCK_SUPPLY_LAYER) straps take a cut from the top grid"
    }
    lappend supply_report "[$mterm getName] $straps_reached/$straps"
}
if {![llength $supply_report]} {
    miss "the block has no supply pins"
}

# VERDICT
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "trial_top: %s %s (cell %s): %d of %d block pins reached, %d of %d top pins reached, %d nets, %d unrouted, %d over the block, %d markers, supply straps reached %s" \
    $verdict [file tail $::env(BLOCK_LEF)] [$master getName] $pins_reached $pins $ports_reached $ports $nets $unrouted $crossing $markers [join $supply_report ", "]]
if {$failed} {
    exit 1
}
