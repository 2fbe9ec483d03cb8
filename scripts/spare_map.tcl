source $::env(KIT_TCL)
source $::env(FLOW_DIR)/scan.tcl

read_lef $KIT_TECH_LEF
foreach lef $KIT_CELL_LEFS {
    read_lef $lef
}
read_lef $KIT_MACRO_LEF
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS AND KINDS
lassign $::env(SPARE_GRID) columns rows
set clusters {}
for {set index 0} {$index < $columns * $rows} {incr index} {
    dict set clusters [format g%02d $index] $::env(SPARE_CLOCK)
}
foreach {name clock x y} $::env(SPARE_SITES) {
    dict set clusters $name $clock
}
set kinds [list tie [lindex $::env(SPARE_TIE) 0]]
foreach {kind master} $::env(SPARE_MIX) {
    lappend kinds $kind $master
}

# USED SPARES
# After a metal-only fix, a last column names what each spare now does,
# from the fix's own map.
set now {}
if {[info exists ::env(USED_MAP)] && $::env(USED_MAP) ne ""} {
    set input [open $::env(USED_MAP)]
    foreach line [split [read $input] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "spare,*" $line]} continue
        set fields [split $line ,]
        dict set now [lindex $fields 0] [lindex $fields end]
    }
    close $input
}
set left $now

# MAP
# Flops give the clock their pin is traced to; the other cells give their
# cluster's clock.
set lines {}
set missing {}
dict for {cluster clock} $clusters {
    foreach {kind master} $kinds {
        set name spare_${cluster}_$kind
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            lappend missing $name
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isSequential]} {
            set clock [scan_clock_root [$inst findITerm CLK]]
        } else {
            set clock [dict get $clusters $cluster]
        }
        set line [format "%s,%s,%s,%s,%s,%.3f,%.3f" $name [[$inst getMaster] getName] $kind $clock $cluster \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {[dict size $now]} {
            append line ,[expr {[dict exists $now $name] ? [dict get $now $name] : ""}]
            dict unset left $name
        }
        lappend lines $line
    }
}
if {[llength $missing]} {
    puts "spare_map: [llength $missing] spares missing from [file tail $::env(DEF_FILE)], first [lindex $missing 0]"
    exit 1
}

if {[dict size $left]} {
    puts "spare_map: [dict size $left] used spares of the fix's map are not in the layout: [dict keys $left]"
    exit 1
}

set output [open $::env(OUT_FILE) w]
if {[info exists ::env(USED_MAP)] && $::env(USED_MAP) ne ""} {
    puts $output "# $::env(MAP_HEADER) x and y are cell centres in um, now is the cell of the fix that a used spare is."
    puts $output "instance,master,kind,clock,cluster,x,y,now"
} else {
    puts $output "# $::env(MAP_HEADER) x and y are cell centres in um."
    puts $output "instance,master,kind,clock,cluster,x,y"
}
puts $output [join $lines \n]
close $output
puts "spare_map: [llength $lines] spares in [dict size $clusters] clusters"
exit 0
