source $::env(KIT_TCL)

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $KIT_MACRO_LEF
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc find_spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "spare_fault: no $name in the layout"
    }
    return $inst
}

# Moves every pin of net from onto net to, but the one to keep.
proc move_pins {from to {keep ""}} {
    foreach pin [$from getITerms] {
        if {$pin eq $keep} continue
        $pin disconnect
        $pin connect $to
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
}

# Takes a flop out of its chain and joins the nets on either side.
proc unstitch {flop} {
    set before [[$flop findITerm SI] getNet]
    set after [[$flop findITerm QN] getNet]
    [$flop findITerm SI] disconnect
    move_pins $after $before [$flop findITerm QN]
    return $after
}

# The flop whose SI a net reaches, through buffers and inverters, or "".
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# The flop whose QN reaches scan_out[index], through buffers.
proc chain_end {index} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential]} {
                return [list $inst $net]
            }
            set net [[$inst findITerm A] getNet]
            break
        }
    }
    error "spare_fault: no flop behind scan_out\[$index\]"
}

switch $::env(FAULT) {
    output {
        # The open output of a spare NAND onto the QN net of the nearest
        # register.
        set gate [find_spare spare_g05_nand2]
        lassign [$gate getLocation] gx gy
        set best ""
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [plain_name $inst]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set target [[$inst findITerm QN] getNet]
            }
        }
        [$gate findITerm Y] connect $target
        puts "spare_fault: [plain_name $gate]/Y put on net [plain_name $target] ([llength [$target getITerms]] pins)"
    }
    cluster {
        # Cluster g13 removed, its flops taken out of their chains first.
        set cluster g13
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match spare_${cluster}_* [plain_name $inst]]} continue
            if {[[$inst getMaster] isSequential]} {
                odb::dbNet_destroy [unstitch $inst]
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy [$block findNet spare_${cluster}_tie_lo]
        puts "spare_fault: cluster $cluster removed, $removed cells"
    }
    chain-end {
        # The first spare flop of the first chain that holds one is moved to
        # the end of that chain, after its last flop.
        foreach bterm [$block getBTerms] {
            if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
            dict set inputs $index $bterm
        }
        set flop ""
        foreach index [lsort -integer [dict keys $inputs]] {
            lassign [chain_end $index] last end_net
            set net [[dict get $inputs $index] getNet]
            while {$flop eq ""} {
                set next [next_flop $net]
                if {$next eq "" || $next eq $last} break
                if {[string match spare_* [plain_name $next]]} {
                    set flop $next
                }
                set net [[$next findITerm QN] getNet]
            }
            if {$flop ne ""} break
        }
        if {$flop eq ""} {
            error "spare_fault: no chain holds a spare flop"
        }
        set spare_net [unstitch $flop]
        move_pins $end_net $spare_net [$last findITerm QN]
        [$flop findITerm SI] connect $end_net
        puts "spare_fault: [plain_name $flop] moved after [plain_name $last] at the end of chain $index"
    }
    default {
        error "spare_fault: no fault $::env(FAULT)"
    }
}

write_def $::env(OUT_DEF)
exit 0
