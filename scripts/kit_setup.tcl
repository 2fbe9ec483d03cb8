#!/usr/bin/env tclsh

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh scripts/kit_setup.tcl OUTPUT_FOLDER \[MACRO\]"
    exit 2
}
set out [file normalize [lindex $argv 0]]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "kit_setup: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]
if {![file isdirectory $platform]} {
    puts stderr "kit_setup: no ASAP7 platform under $platform"
    exit 1
}

# SETTINGS
set corners   {SS TT FF}
set flavors   {RVT LVT}
set groups    {AO INVBUF OA SIMPLE SEQ}
set suffixes  {RVT R LVT L}
set macro     fakeregfile_64x64

# The 128-set derivative names its own register file.
if {[llength $argv] == 2} {
    set macro [lindex $argv 1]
}

proc fail {message} {
    puts stderr "kit_setup: $message"
    exit 1
}

# Follow links to the real file, so that two names of one file count once.
proc real_path {path} {
    set path [file normalize $path]
    while {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

# Of several releases of one library the newest (by its date field) is taken.
proc pick_one {pattern} {
    set found {}
    foreach path [glob -nocomplain $pattern] {
        set real [real_path $path]
        if {$real ni $found} {
            lappend found $real
        }
    }
    if {![llength $found]} {
        fail "nothing matches $pattern"
    }
    return [lindex [lsort -dictionary $found] end]
}

# Only RVT and LVT names are globbed, so the kit's SLVT and SRAM files never
# enter. The name check below repeats that on every file, and the cell check
# on every Liberty cell, in case a file holds a flavor its name does not say.
proc refuse_flavor {path} {
    set name [file tail $path]
    if {[regexp {_(SLVT|SL|SRAM)[_.]} $name]} {
        fail "$name is an SLVT or SRAM-flavour file"
    }
}

proc copy_plain {source target} {
    refuse_flavor $source
    set input [open $source rb]
    if {[string match *.gz $source]} {
        zlib push gunzip $input
    }
    set output [open $target.part wb]
    fcopy $input $output
    close $input
    close $output
    file rename -force $target.part $target
}

proc liberty_cells {path} {
    set input [open $path r]
    set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $input]]
    close $input
    set names {}
    foreach {match name} $cells {
        lappend names $name
    }
    return $names
}

# FRESH OUTPUT FOLDER
foreach folder {lib lef macro} {
    file delete -force [file join $out $folder]
}
file mkdir [file join $out lef] [file join $out macro]

# LIBERTY PER CORNER
array set liberty {}
set cell_count 0
foreach corner $corners {
    set folder [file join $out lib $corner]
    file mkdir $folder
    set liberty($corner) {}
    foreach flavor $flavors {
        foreach group $groups {
            set source [pick_one [file join $platform lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
            set target [file join $folder [file rootname [file tail $source]]]
            if {![string match *.gz $source]} {
                set target [file join $folder [file tail $source]]
            }
            copy_plain $source $target
            set suffix [dict get $suffixes $flavor]
            foreach cell [liberty_cells $target] {
                if {![string match *_ASAP7_75t_$suffix $cell]} {
                    fail "[file tail $target] holds $cell, which is not $flavor"
                }
                incr cell_count
            }
            lappend liberty($corner) $target
        }
    }
}

# MACRO VIEWS
set macro_lib [file join $out macro $macro.lib]
set macro_lef [file join $out macro $macro.lef]
copy_plain [pick_one [file join $platform lib NLDM $macro.lib]] $macro_lib
copy_plain [pick_one [file join $platform lef $macro.lef]] $macro_lef

# LEF
set tech_lef [file join $out lef [file tail [pick_one [file join $platform lef asap7_tech_1x_*.lef]]]]
copy_plain [pick_one [file join $platform lef asap7_tech_1x_*.lef]] $tech_lef
set cell_lefs {}
foreach flavor $flavors {
    set suffix [dict get $suffixes $flavor]
    set source [pick_one [file join $platform lef asap7sc7p5t_28_${suffix}_1x_*.lef]]
    set target [file join $out lef [file tail $source]]
    copy_plain $source $target
    lappend cell_lefs $target
}

# GDS LIST
set cell_gds {}
foreach flavor $flavors {
    set suffix [dict get $suffixes $flavor]
    set source [pick_one [file join $platform gds asap7sc7p5t_28_${suffix}_*.gds]]
    refuse_flavor $source
    lappend cell_gds $source
}

# PLATFORM FILES READ IN PLACE
set setrc     [pick_one [file join $platform setRC.tcl]]
set rcx_rules [pick_one [file join $platform rcx_patterns.rules]]
set lyt       [pick_one [file join $platform KLayout asap7.lyt]]
set lyp       [pick_one [file join $platform KLayout asap7.lyp]]
set tracks    [pick_one [file join $platform openRoad make_tracks.tcl]]

# CELL CHOICES
# Fill, tap and tie cells come from RVT, the slower and less leaky flavor.
set tap_cell  TAPCELL_ASAP7_75t_R
set tie_high  {TIEHIx1_ASAP7_75t_R H}
set tie_low   {TIELOx1_ASAP7_75t_R L}
set fill_cells {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_R
}

# INCLUDES
set entries [list \
    KIT_PLATFORM   $platform \
    KIT_LIB_SS     $liberty(SS) \
    KIT_LIB_TT     $liberty(TT) \
    KIT_LIB_FF     $liberty(FF) \
    KIT_MACRO_LIB  $macro_lib \
    KIT_MACRO_LEF  $macro_lef \
    KIT_TECH_LEF   $tech_lef \
    KIT_CELL_LEFS  $cell_lefs \
    KIT_GDS        $cell_gds \
    KIT_SETRC      $setrc \
    KIT_RCX_RULES  $rcx_rules \
    KIT_LYT        $lyt \
    KIT_LYP        $lyp \
    KIT_TRACKS     $tracks \
    KIT_TAP_CELL   $tap_cell \
    KIT_TIE_HIGH   $tie_high \
    KIT_TIE_LOW    $tie_low \
    KIT_FILL_CELLS $fill_cells]

set make [open [file join $out kit.mk.part] w]
set tcl  [open [file join $out kit.tcl.part] w]
foreach {name value} $entries {
    puts $make "$name := [join $value { }]"
    puts $tcl  [list set $name $value]
}
close $make
close $tcl
file rename -force [file join $out kit.mk.part] [file join $out kit.mk]
file rename -force [file join $out kit.tcl.part] [file join $out kit.tcl]

puts "kit_setup: [llength $liberty(SS)] Liberty files per corner, $cell_count cells over [llength $corners] corners, RVT and LVT only"
