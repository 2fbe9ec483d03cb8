# NAMES
# Cluster C holds spare_C_KIND cells and its tie-low cell spare_C_tie on the
# net spare_C_tie_lo. Grid clusters are g00, g01, ... row by row from the
# south-west corner; SPARE_SITES names the others.

proc spare_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "spare: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "spare: port $port has no net"
    }
    return $net
}

# LOGIC AREA
# The band is the row of macros along the core's north edge; the filter
# group is every other macro. Returns {x0 y0 x1 y1} in dbu.
proc spare_logic_area {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band_south ""
    set filter_west ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] >= [$core yMax] - [spare_dbu 1.0]} {
            if {$band_south eq "" || [$box yMin] < $band_south} {
                set band_south [$box yMin]
            }
        } elseif {$filter_west eq "" || [$box xMin] < $filter_west} {
            set filter_west [$box xMin]
        }
    }
    if {$band_south eq "" || $filter_west eq ""} {
        error "spare: no band or no filter group among the macros"
    }
    return [list [$core xMin] [$core yMin] $filter_west $band_south]
}

# CLUSTER
# The cells go into SPARE_ROWS rows around the cluster's centre, each row
# taking the next cell while it is the shortest, and every row is centred.
proc spare_cluster {name clock x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows $::env(SPARE_ROWS)

    lassign $::env(SPARE_TIE) tie_master tie_pin
    set cells [list [list tie $tie_master]]
    foreach {kind master} $::env(SPARE_MIX) {
        lappend cells [list $kind $master]
    }
    set row_cells {}
    set row_width {}
    for {set row 0} {$row < $rows} {incr row} {
        lappend row_cells {}
        lappend row_width 0
    }
    foreach cell $cells {
        lassign $cell kind master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || $master eq ""} {
            error "spare: no master $master_name"
        }
        set shortest 0
        for {set row 1} {$row < $rows} {incr row} {
            if {[lindex $row_width $row] < [lindex $row_width $shortest]} {
                set shortest $row
            }
        }
        lset row_cells $shortest [concat [lindex $row_cells $shortest] [list [list $kind $master]]]
        lset row_width $shortest [expr {[lindex $row_width $shortest] + [$master getWidth]}]
    }

    set tie_net [odb::dbNet_create $block "spare_${name}_tie_lo"]
    set clock_net [spare_port_net $clock]
    set enable_net [spare_port_net $::env(SPARE_SCAN_EN)]
    set cx [spare_dbu $x]
    set cy [spare_dbu $y]
    set y0 [expr {$cy - $rows * $site_height / 2}]
    set insts {}
    for {set row 0} {$row < $rows} {incr row} {
        set left [expr {$cx - [lindex $row_width $row] / 2}]
        foreach cell [lindex $row_cells $row] {
            lassign $cell kind master
            set inst [odb::dbInst_create $block $master "spare_${name}_$kind"]
            $inst setLocation $left [expr {$y0 + $row * $site_height}]
            $inst setPlacementStatus PLACED
            set left [expr {$left + [$master getWidth]}]
            if {$kind eq "tie"} {
                [$inst findITerm $tie_pin] connect $tie_net
                $inst setDoNotTouch 1
            } elseif {[$master isSequential]} {
                # A spare register: D low, on the cluster's clock and scan
                # enable; the stitching links SI and QN into a chain.
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $enable_net
            } else {
                # A spare gate: every input low, the output open.
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ne "SIGNAL"} continue
                    if {[$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend insts $inst
            dict set ::spare_targets [$inst getName] [$inst getLocation]
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "spare: cluster %-4s %-8s at (%6.2f, %6.2f) um, %d cells" $name $clock $x $y [llength $insts]]
    return $insts
}

proc spare_insert {} {
    set ::spare_targets {}
    lassign [spare_logic_area] x0 y0 x1 y1
    lassign $::env(SPARE_GRID) columns rows
    set pitch_x [expr {[spare_um [expr {$x1 - $x0}]] / $columns}]
    set pitch_y [expr {[spare_um [expr {$y1 - $y0}]] / $rows}]
    puts [format "spare: logic area (%.2f, %.2f) to (%.2f, %.2f) um, grid %d x %d at a pitch of %.2f x %.2f um" \
        [spare_um $x0] [spare_um $y0] [spare_um $x1] [spare_um $y1] $columns $rows $pitch_x $pitch_y]
    set count 0
    set clusters 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[spare_um $x0] + ($column + 0.5) * $pitch_x}]
            set y [expr {[spare_um $y0] + ($row + 0.5) * $pitch_y}]
            set name [format g%02d [expr {$row * $columns + $column}]]
            incr count [llength [spare_cluster $name $::env(SPARE_CLOCK) $x $y]]
            incr clusters
        }
    }
    foreach {name clock x y} $::env(SPARE_SITES) {
        incr count [llength [spare_cluster $name $clock $x $y]]
        incr clusters
    }
    set area 0.0
    foreach name [dict keys $::spare_targets] {
        set master [[[ord::get_db_block] findInst $name] getMaster]
        set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
    puts [format "spare: %d cells in %d clusters, %.2f um2" $count $clusters $area]
}

# DISPLACEMENT
# How far the legalizer moved each spare from its place in the cluster.
proc spare_report {} {
    set block [ord::get_db_block]
    set total 0.0
    set worst 0.0
    set worst_name ""
    dict for {name target} $::spare_targets {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            error "spare: $name is gone"
        }
        lassign [$inst getLocation] x y
        lassign $target tx ty
        set moved [spare_um [expr {abs($x - $tx) + abs($y - $ty)}]]
        set total [expr {$total + $moved}]
        if {$moved > $worst} {
            set worst $moved
            set worst_name $name
        }
    }
    puts [format "spare: legalizer moved the %d spares by %.2f um on average, at most %.2f um (%s)" \
        [dict size $::spare_targets] [expr {$total / max(1, [dict size $::spare_targets])}] $worst $worst_name]
}
