# CHANGED CONES
# Worst slack into each changed cone, with the spares that hold the new
# registers, at SS for setup and at SS and FF for hold, in both modes.
proc spare_pins {mapped names pin} {
    set pins {}
    foreach name $names {
        if {[dict exists $mapped $name]} {
            lappend pins [get_pins "[dict get $mapped $name]/$pin"]
        }
    }
    return $pins
}

proc metal_cone {stage label pins} {
    set slacks [list [worst_into $pins max SS] [worst_into $pins max shift_SS] [worst_into $pins min SS] \
        [worst_into $pins min FF] [worst_into $pins min shift_FF]]
    puts [format "metal: %s %-34s %4d endpoints, setup SS %7s / %7s ps, hold SS %6s, FF %6s / %6s ps (func / shift)" \
        $stage $label [llength $pins] {*}$slacks]
    lappend ::cone_slacks [list $stage $label {*}$slacks]
}

proc report_metal_cones {stage mapped} {
    foreach port {0 1 2} {
        set pipe "g_load\[$port\].u_load_pipe"
        metal_cone $stage "port $port data and byte valids" \
            [concat [data_pins "$pipe.rsp_data\[*" D] [data_pins "$pipe.rsp_byte_valid\[*" D]]
        metal_cone $stage "port $port status" [data_pins "$pipe.rsp_status\[*" D]
    }
    foreach port {0 1 2} {
        metal_cone $stage "flag $port" [data_pins "u_commit_filter.rex_flag\[$port\]*" D]
    }
    metal_cone $stage "CONTROL" [concat [data_pins "u_regs.forward_off\$*" D] \
        [spare_pins $mapped [list u_regs.partial_off u_regs.flag_all] D]]
    metal_cone $stage "read data bit 3" [data_pins "u_regs.read_data\[3\]\$*" D]
    metal_cone $stage "read data bit 4" [data_pins "u_regs.read_data\[4\]\$*" D]
    foreach bit {3 4} {
        metal_cone $stage "write data bit $bit" [spare_pins $mapped [list "u_apb_bridge.write_data_pin\[$bit\]" \
            "u_apb_bridge.write_data\[$bit\]" "u_regs.held_write_data\[$bit\]"] D]
    }
    set flops {}
    foreach name [dict keys $mapped] {
        if {[[[dict get $::spares [dict get $mapped $name] inst] getMaster] isSequential]} {
            lappend flops $name
        }
    }
    metal_cone $stage "scan inputs of the used flops" [spare_pins $mapped $flops SI]
}

# HOLD BESIDE THE APB CLUSTERS
# The base's worst hold path runs from scan_in[31] to the bridge's address
# capture, next to the clusters whose hold cells the change may take, so
# it is timed first after every wiring round.
proc report_hold_first {stage} {
    set capture [concat [data_pins "u_apb_bridge.address_pin*" D] [data_pins "u_apb_bridge.address_pin*" SI]]
    foreach scene {FF shift_FF SS} {
        with_output_to_variable text {
            report_checks -from [get_ports {scan_in[31]}] -path_delay min -scene $scene -format end -digits 1
        }
        set worst -
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
                if {$worst eq "-" || $slack < [lindex $worst 0]} {
                    set worst [list $slack $endpoint]
                }
            }
        }
        puts [format "metal: %s hold %-8s from scan_in\[31\] %s ps to %s, into the address capture %s ps" \
            $stage $scene [lindex $worst 0] [lindex $worst 1] [worst_into $capture min $scene]]
    }
}
