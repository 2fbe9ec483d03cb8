lassign $argv top kit sdc netlist reports threads resets
set sources [lrange $argv 7 end]
source $kit
file mkdir $reports
set_thread_count $threads

# LIBRARIES
# The slow corner sets the units. The macro view comes last, since its
# Liberty is in ns and pF.
read_liberty {*}$KIT_LIB_SS
read_liberty $KIT_MACRO_LIB
read_lef $KIT_TECH_LEF {*}$KIT_CELL_LEFS $KIT_MACRO_LEF

# CELL CHOICE
# Every flop must be a DFFHQN, so that the scan step can swap it for an SDFH
# of the same size. DFFHQx4 (Q output), the falling-edge, set-reset and latch
# cells have no such twin. Scan flops come from the scan step alone. The xp
# and x1p sizes are left out for pin access, as the layout does.
set_dont_use {
    *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* SDF*
}
set_tie_cells -high $KIT_TIE_HIGH -low $KIT_TIE_LOW

# REGISTERS
# Registers keep their names and polarity, and none is joined with another,
# so that equivalence and the sign-off register checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {[llength $resets]} {
    set_reset_inputs $resets
}

# SYNTH_DEFINES holds the design description's defines, each NAME or
# NAME=VALUE; a bare name is defined as 1.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        if {![string match *=* $define]} {
            append define =1
        }
        lappend defines -define $define
    }
}
read_rtl {*}$defines -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates written in the RTL stay, even where their enable is constant.
# Every one sits in the gate wrapper as u_icg.
set gates [get_cells *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $reports/stages

# RESULTS
write_netlist $netlist
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 50 -group_path_count 10 > $reports/timing.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_estimate -path_count 20 > $reports/estimate.rpt

# SCAN-READY FLOPS
set flops 0
set others {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match DFFHQN* $master]} {
        incr flops
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend others "[get_full_name $cell] $master"
    }
}
set report [open $reports/flops.rpt w]
puts $report "scan-ready flops (DFFHQN) $flops"
puts $report "other sequential cells [llength $others]"
foreach line $others {
    puts $report "  $line"
}
close $report
if {[llength $others]} {
    error "[llength $others] sequential cells have no scan twin, see $reports/flops.rpt"
}
