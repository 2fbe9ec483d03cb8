source $::env(KIT_TCL)
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)

# DESIGN
read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $KIT_MACRO_LEF
foreach lib $KIT_LIB_SS {
    read_liberty $lib
}
read_liberty $KIT_MACRO_LIB
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops are counted at the area of their scan twin, because the swap
# below runs on this floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} scan_name]} {
        set scan_master [$db findMaster $scan_name]
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# CORE AND DIE
# The core is sized for the starting utilization at a width of twice its
# height. Since ten sites span two rows, a row count fixes the ratio
# exactly. The product's row count is held, and the count nearest the
# target area is reported where it differs. The die margin
# is twice as wide on the east and west as on the north and south, which
# keeps the die at the same ratio.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL" && $site ne ""} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set aspect $::env(CORE_ASPECT)
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set target_rows [expr {round(sqrt($core_target / $aspect) / $row_height)}]
set rows $::env(CORE_ROWS)
if {$rows != $target_rows} {
    puts [format "floorplan: %d rows held, %d would give %s%% utilization" $rows $target_rows $::env(CORE_UTILIZATION)]
}
set sites_per_row [expr {round($rows * $row_height * $aspect / $site_width)}]
set core_width [expr {$sites_per_row * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $KIT_TRACKS
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACK SNAPPING
# A macro goes where its first signal pin lies on an M4 track in y and on
# an M5 track in x, so that both layers reach every pin. Each direction
# rounds away from the neighbour that the macro must not overlap.
proc track_shift {layer_name axis coordinate rounding} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set offset [expr {($coordinate - $origin) % $step}]
    if {$rounding eq "up" && $offset} {
        return [expr {$step - $offset}]
    }
    return [expr {-$offset}]
}

proc place_on_track {inst x y orient x_rounding y_rounding} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} break
    }
    set box [$pin getBBox]
    lassign [$inst getLocation] x y
    set x [expr {$x + [track_shift M5 x [expr {([$box xMin] + [$box xMax]) / 2}] $x_rounding]}]
    set y [expr {$y + [track_shift M4 y [expr {([$box yMin] + [$box yMax]) / 2}] $y_rounding]}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

# MACRO GROUPS
# Each load port owns a slice of the band. Its data macros are ordered by
# the store port that writes them, with the tag pair between, so that each
# channel carries one store port's write bus: D0 D2 | T02 T13 | D1 D3.
set macro_master [$db findMaster $::env(MACRO_MASTER)]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set slices {}
set filters {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $macro_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_load\[([0-9]+)\].*g_data\[([0-9]+)\]} $name -> port way]} {
        dict lappend slices $port [list [expr {$way % 2 ? 2 : 0}] $way $inst]
    } elseif {[regexp {g_load\[([0-9]+)\].*g_tag\[([0-9]+)\]} $name -> port tag]} {
        dict lappend slices $port [list 1 $tag $inst]
    } elseif {[regexp {u_commit_filter.*\[([0-9]+)\]} $name -> copy]} {
        dict set filters $copy $inst
    } else {
        error "floorplan: macro $name belongs to no group"
    }
}
if {[lsort -integer [dict keys $filters]] ne {0 1 2}} {
    error "floorplan: filter copies [dict keys $filters], the filter group is laid out for three"
}

# MACRO BAND
# The band spans the core width in equal slots, one for each pair. The west
# macro of a pair is mirrored and flush with the west end of its slot, the
# east macro flush with the east end, so that both pin edges open into a
# shared channel and pairs meet back to back. The channel is what the slot
# leaves, and it must keep some room outside both halos for the hold buffers.
set pairs {}
foreach port [lsort -integer [dict keys $slices]] {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $slices $port]]]
    foreach {west east} $members {
        lappend pairs [list $port [lindex $west 2] [lindex $east 2]]
    }
}
set slot [expr {$core_width / [llength $pairs]}]
set channel [expr {$slot - 2 * $macro_width}]
if {$channel <= 2 * $::env(MACRO_HALO_X)} {
    error [format "floorplan: channel of %.2f um leaves no room between the halos" $channel]
}

set band_y [expr {$core_uy - $macro_height}]
set channels {}
set slice_edges {}
set slot_x $core_lx
foreach pair $pairs {
    lassign $pair port west east
    set west_box [place_on_track $west $slot_x $band_y MY up down]
    set east_box $west_box
    set band_y [lindex $west_box 1]
    set slot_x [expr {$slot_x + $slot}]
    if {$east ne ""} {
        set east_box [place_on_track $east [expr {$slot_x - $macro_width}] $band_y R0 down down]
        lappend channels [list [lindex $west_box 2] $band_y [lindex $east_box 0] [lindex $east_box 3]]
    }
    dict lappend slice_edges $port [lindex $west_box 0] [lindex $east_box 2]
}
set slice_spans [dict map {port edges} $slice_edges {
    list [tcl::mathfunc::min {*}$edges] [tcl::mathfunc::max {*}$edges]
}]
puts [format "floorplan: band of %d pairs in %.2f um slots, channels of %.2f um" \
    [llength $pairs] $slot [expr {[lindex $channels 0 2] - [lindex $channels 0 0]}]]

# FILTER GROUP
# The filter copies stand in the south-east corner under the band's last
# slot. F0 over F1 on the east edge face west, and F2 beside F1 is mirrored
# to face them across a channel as wide as the band's. The filter logic then
# reaches F0's pins and the channel mouth from the pocket above F2, and the
# strip between the band and F0 stays free for the logic at the mouth of the
# band's last channel.
set east_x [expr {$core_ux - $macro_width}]
set f1_box [place_on_track [dict get $filters 1] $east_x $core_ly R0 down up]
# One row between F0 and F1 keeps their M4 pins and obstructions apart,
# which the router flagged as a spacing fault when the two abutted.
set f0_box [place_on_track [dict get $filters 0] $east_x [expr {[lindex $f1_box 3] + $row_height}] R0 down up]
set f2_box [place_on_track [dict get $filters 2] [expr {$core_ux - $slot}] $core_ly MY up up]
set filter_spans {}
foreach copy {0 1 2} box [list $f0_box $f1_box $f2_box] {
    dict set filter_spans $copy [list [lindex $box 1] [lindex $box 3]]
}
lappend channels [list [lindex $f2_box 2] [lindex $f2_box 1] [lindex $f1_box 0] [lindex $f2_box 3]]
set group_lx [lindex $f2_box 0]
set group_top [lindex $f0_box 3]

set strip [expr {$band_y - $group_top}]
if {$strip < $::env(FILTER_STRIP)} {
    error [format "floorplan: %.2f um between band and filter group" $strip]
}
puts [format "floorplan: filter group %.2f um wide, %.2f um below the band" [expr {$core_ux - $group_lx}] $strip]

# CHANNEL BLOCKAGES
# The channels hold the read muxes and the hold buffers of the macro
# inputs. A density cap keeps global placement from filling them with
# other logic before the hold repair needs the room.
foreach box $channels {
    lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $KIT_TAP_CELL \
    -endcap_master $KIT_TAP_CELL \
    -halo_width_x $::env(MACRO_HALO_X) \
    -halo_width_y $::env(MACRO_HALO_Y)

# ROOM FOR THE MACRO CLOCK LEAVES
# In a narrow channel the placer fills the free strip between the halos,
# and a leaf buffer inserted later beside the clock pins is legalized far
# away. A hard blockage of up to MACRO_CLOCK_ROOM (width and height in um)
# in the row segment that the clock pins face, inside its end caps, keeps a
# place until the clock tree stage frees it for the leaf.
if {[info exists ::env(MACRO_CLOCK_ROOM)] && $::env(MACRO_CLOCK_ROOM) ne ""} {
    lassign $::env(MACRO_CLOCK_ROOM) room_width room_height
    set cap_width [[$db findMaster $KIT_TAP_CELL] getWidth]
    set rooms 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $macro_master} continue
        set macro_box [$inst getBBox]
        set pin_boxes [lmap name $::env(MACRO_CLOCK_PINS) { [$inst findITerm $name] getBBox }]
        set pin_y [expr {[tcl::mathop::+ {*}[lmap box $pin_boxes { expr {[$box yMin] + [$box yMax]} }]] \
            / 2.0 / [llength $pin_boxes] / $dbu}]
        set west [expr {[[lindex $pin_boxes 0] xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
        # The row segment that the pins face, between its end caps.
        set segment ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] > $pin_y * $dbu || [$box yMax] <= $pin_y * $dbu} continue
            if {$west && [$box xMax] <= [$macro_box xMin]} {
                if {$segment eq "" || [$box xMax] > [lindex $segment 1]} { set segment [list [$box xMin] [$box xMax]] }
            } elseif {!$west && [$box xMin] >= [$macro_box xMax]} {
                if {$segment eq "" || [$box xMin] < [lindex $segment 0]} { set segment [list [$box xMin] [$box xMax]] }
            }
        }
        if {$segment eq ""} {
            error "floorplan: no row beside the clock pins of [$inst getName]"
        }
        lassign $segment row_lx row_ux
        set row_lx [expr {double($row_lx + $cap_width) / $dbu}]
        set row_ux [expr {double($row_ux - $cap_width) / $dbu}]
        if {$west} {
            set ux $row_ux
            set lx [expr {max($row_lx, $ux - $room_width)}]
        } else {
            set lx $row_lx
            set ux [expr {min($row_ux, $lx + $room_width)}]
        }
        set ly [expr {max($core_ly, $pin_y - $room_height / 2)}]
        set uy [expr {min($core_uy, $ly + $room_height)}]
        odb::dbBlockage_create $block {*}[lmap value [list $lx $ly $ux $uy] { expr {round($value * $dbu)} }]
        incr rooms
    }
    puts [format "floorplan: %d clock leaf places of %.2f x %.2f um kept free" $rooms $room_width $room_height]
}

# SCAN FLOPS
scan_swap_flops scan_en

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# PINS
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc edge_span {edge from to} {
    format "%s:%.2f-%.2f" $edge $from $to
}

# PINS
# A product with a released abstract keeps every pin where it was, so a
# netlist change does not move the pins the integrator has routed to. The
# pin file holds each pin's layer and rectangle.
if {$::env(PIN_PLACES) ne ""} {
    set placed {}
    set input [open $::env(PIN_PLACES)]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
            error "floorplan: unread line in $::env(PIN_PLACES): $line"
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: $name of $::env(PIN_PLACES) is no port of the design"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        lappend placed $name
    }
    close $input
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {$name ni $placed} {
            error "floorplan: port $name has no place in $::env(PIN_PLACES)"
        }
    }
    puts [format "floorplan: %d pins placed from %s" [llength $placed] [file tail $::env(PIN_PLACES)]]
} else {
    set band_bottom [expr {$band_y - $::env(MACRO_HALO_Y)}]

    # Scan ports sit in index order along the west edge below the band, since
    # chain i is stitched through the i-th strip from the south.
    set scan_count [llength [ports_like {scan_in*}]]
    set pitch [expr {($band_bottom - $core_ly) / $scan_count}]
    for {set index 0} {$index < $scan_count} {incr index} {
        set y [expr {$core_ly + ($index + 0.5) * $pitch}]
        place_pin -pin_name "scan_in\[$index\]" -layer M4 -location [list 0 [expr {$y - $pitch / 4}]] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$index\]" -layer M4 -location [list 0 [expr {$y + $pitch / 4}]] -force_to_die_boundary
    }

    # Loads enter below their own slice and stores between the slices, toward
    # the middle where the tag array sits. Responses leave above their slice.
    # The south edge under the filter group is left free, because pins there
    # would have to cross the macros.
    proc slice_point {spans port fraction} {
        lassign [dict get $spans $port] start end
        expr {$start + $fraction * ($end - $start)}
    }
    set south_end [expr {$group_lx - $::env(MACRO_HALO_X)}]
    set last_port [expr {[dict size $slice_spans] - 1}]
    set_io_pin_constraint -pin_names [ports_like {sfc_ready}] \
        -region [edge_span bottom $core_lx [slice_point $slice_spans 0 0.1]]
    for {set port 0} {$port <= $last_port} {incr port} {
        set from [expr {$port == 0 ? 0.1 : ($port == $last_port ? 0.3 : 0.35)}]
        set to [expr {$port == 0 ? 0.7 : ($port == $last_port ? 0.9 : 0.65)}]
        set to_x [expr {min([slice_point $slice_spans $port $to], $south_end)}]
        set_io_pin_constraint -pin_names [ports_like "ld${port}_*"] \
            -region [edge_span bottom [slice_point $slice_spans $port $from] $to_x]
        set_io_pin_constraint -pin_names [ports_like "rsp${port}_*"] \
            -region [edge_span top [slice_point $slice_spans $port 0.05] [slice_point $slice_spans $port 0.95]]
    }
    set_io_pin_constraint -pin_names [ports_like {st0_*}] \
        -region [edge_span bottom [slice_point $slice_spans 0 0.7] [slice_point $slice_spans 1 0.35]]
    set_io_pin_constraint -pin_names [ports_like {st1_*}] \
        -region [edge_span bottom [slice_point $slice_spans 1 0.65] [slice_point $slice_spans $last_port 0.3]]

    # Retire ports enter at the height of the filter copy they read, so ports 1
    # and 2 share the span of F1 and F2. Commit, L1 write, squash and the flags
    # take the edge above the group.
    set retire_regions {}
    dict for {copy span} $filter_spans {
        dict lappend retire_regions $span "ret${copy}_*"
    }
    dict for {span patterns} $retire_regions {
        set_io_pin_constraint -pin_names [ports_like $patterns] \
            -region [edge_span right [expr {[lindex $span 0] + 1}] [expr {[lindex $span 1] - 1}]]
    }
    set_io_pin_constraint -pin_names [ports_like {cmt_* sq_* rex*}] \
        -region [edge_span right [expr {$group_top + 1}] [expr {$core_uy - 1}]]

    # APB, clocks, resets and the scan enable on the west edge, between the
    # scan ports.
    set_io_pin_constraint -pin_names [ports_like {clk_* rst_* scan_en}] \
        -region [edge_span left [expr {$core_ly + 0.3 * ($band_bottom - $core_ly)}] [expr {$core_ly + 0.4 * ($band_bottom - $core_ly)}]]
    set_io_pin_constraint -pin_names [ports_like {apb_*}] \
        -region [edge_span left [expr {$core_ly + 0.4 * ($band_bottom - $core_ly)}] [expr {$core_ly + 0.9 * ($band_bottom - $core_ly)}]]

    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# RESULTS
global_connect
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
