# FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage. The
# new instance keeps the name, so register names still pair with the RTL.
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {^DFFHQN(x[0-9]+_)} $master {SDFH\1} scan_name]} {
            if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && [$inst findITerm GCLK] eq "NULL" && ![string match SDFH* $master]} {
                lappend kept "[$inst getName] ($master)"
            }
            continue
        }
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL" || $scan_master eq ""} {
            error "no scan flop $scan_name for [$inst getName]"
        }
        set name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins {
            if {$net ne "NULL" && $net ne ""} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    foreach flop $kept {
        puts "scan: no scan twin for $flop"
    }
    return $swapped
}

# CLOCK ROOT
# Follows a clock pin back through clock gates, buffers and inverters to
# the port or cell that starts the clock.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set inputs {}
        set clocks {}
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            lappend inputs $pin
            if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                lappend clocks $pin
            }
        }
        if {[llength $clocks] == 1} {
            set net [[lindex $clocks 0] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$inst getName]
        }
    }
    return none
}

# DATA SOURCE
# The flop that drives a D pin, through buffers and inverters, or "".
proc scan_data_source {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# NET HELPERS
proc scan_output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

proc scan_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# Removes the cells that drove a net which has lost its last load, such as
# the tie cell and buffer behind a scan output that the RTL held low.
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        set others 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                incr others
            }
        }
        if {$others == 0} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                scan_remove_dead $input
            }
        }
    }
}

# CHAIN ORDER
# One chain runs east along the lower half of its strip and back west along
# the upper half, so that both of its ends lie near the west edge, where the
# scan ports are.
proc scan_order_strip {flops} {
    set placed [lmap flop $flops {
        lassign [$flop getLocation] x y
        list $flop $x $y
    }]
    set by_y [lsort -integer -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    return [lmap entry [concat $lower $upper] { lindex $entry 0 }]
}

# STITCH
# Chains are shared out between the clock domains by flop count, and each
# domain's flops are cut into strips of equal count by height. Chain i runs
# from scan_in[i] to scan_out[i].
proc scan_stitch_chains {chain_count in_port out_port} {
    set block [ord::get_db_block]

    set domains {}
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [scan_clock_root [$inst findITerm CLK]] $inst
    }
    set domain_of {}
    dict for {domain flops} $domains {
        foreach flop $flops {
            dict set domain_of $flop $domain
        }
    }
    # A synchronizer's first stage takes data from another clock domain or
    # from an asynchronous reset pin. No chain may end on one, nor on a
    # spare flop, which a metal-only fix may make into such a stage.
    dict for {domain flops} $domains {
        foreach flop $flops {
            set source [scan_data_source $flop]
            set name [string map {\\ ""} [$flop getName]]
            if {($source ne "" && [dict get $domain_of $source] ne $domain)
                || [regexp {sync.*stage\[0\]} $name] || [string match spare_* $name]} {
                dict set first_stages $flop 1
            }
        }
    }

    set total [dict size $domain_of]
    set shares {}
    set given 0
    foreach domain [dict keys $domains] {
        set count [llength [dict get $domains $domain]]
        set share [expr {max(1, int(double($chain_count) * $count / $total))}]
        dict set shares $domain $share
        incr given $share
    }
    set largest ""
    dict for {domain flops} $domains {
        if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
            set largest $domain
        }
    }
    dict incr shares $largest [expr {$chain_count - $given}]

    set chains {}
    dict for {domain flops} $domains {
        set share [dict get $shares $domain]
        set by_y [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 1] }]]
        set count [llength $by_y]
        for {set strip 0} {$strip < $share} {incr strip} {
            set first [expr {$strip * $count / $share}]
            set last [expr {($strip + 1) * $count / $share - 1}]
            set members [lmap entry [lrange $by_y $first $last] { lindex $entry 0 }]
            set order [scan_order_strip $members]
            if {[dict exists $first_stages [lindex $order end]]} {
                for {set keep [expr {[llength $order] - 2}]} {$keep > 0} {incr keep -1} {
                    if {![dict exists $first_stages [lindex $order $keep]]} break
                }
                set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
            }
            set height [lindex [[lindex $order [expr {[llength $order] / 2}]] getLocation] 1]
            lappend chains [list $height $domain $order]
        }
    }

    # The core domain's chains take the low indices, south to north, and the
    # other domains the last ones, so that the constraints can time the APB
    # chain's ports against its own clock.
    set core_chains [lsearch -all -inline -exact -index 1 $chains $largest]
    set other_chains [lsearch -all -inline -not -exact -index 1 $chains $largest]
    set ordered [concat [lsort -integer -index 0 $core_chains] [lsort -integer -index 0 $other_chains]]

    set index 0
    foreach chain $ordered {
        lassign $chain height domain order
        set previous [scan_port_net "$in_port\[$index\]"]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $flop]
        }
        set out [$block findBTerm "$out_port\[$index\]"]
        set old [$out getNet]
        if {$old ne "NULL" && $old ne ""} {
            $out disconnect
            scan_remove_dead $old
        }
        $out connect $previous
        puts [format "scan: chain %2d  %-10s %5d flops  ends on %s" $index $domain [llength $order] [[lindex $order end] getName]]
        incr index
    }
    return $index
}
