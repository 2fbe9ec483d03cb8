# CONE TIMING
# Worst slack in ps into a list of pins, for setup (max) or hold (min) in
# one scene, or "-" when no path ends there.
proc worst_into {pins kind scene} {
    if {![llength $pins]} {
        return -
    }
    with_output_to_variable text {
        report_checks -to $pins -path_delay $kind -scene $scene -format end -digits 1
    }
    set worst -
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc data_pins {pattern pin} {
    set pattern [string map {[ {\\\[} ] {\\\]}} $pattern]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend pins [get_pins "[$inst getName]/$pin"]
        }
    }
    return $pins
}

proc cone_line {stage label pins} {
    set setup [worst_into $pins max SS]
    set hold [worst_into $pins min FF]
    set shift_hold [worst_into $pins min shift_FF]
    puts [format "eco: %s %-34s %4d endpoints, setup SS %7s ps, hold FF %6s ps, shift hold FF %6s ps" \
        $stage $label [llength $pins] $setup $hold $shift_hold]
}

# The cones that the patch changes: each pipe's response data, byte valids
# and status, the CONTROL registers and the read data of bit 3, and the
# write data path of bit 3 where it exists.
proc report_cones {stage ports} {
    foreach port $ports {
        set pipe "g_load\[$port\].u_load_pipe"
        set pins [concat [data_pins "$pipe.rsp_data\[*" D] [data_pins "$pipe.rsp_byte_valid\[*" D]]
        cone_line $stage "port $port data and byte valids" $pins
        cone_line $stage "port $port status" [data_pins "$pipe.rsp_status\[*" D]
    }
    cone_line $stage "CONTROL" [concat [data_pins "u_regs.forward_off\$*" D] [data_pins "u_regs.partial_off\$*" D]]
    cone_line $stage "read data bit 3" [data_pins "u_regs.read_data\[3\]\$*" D]
    cone_line $stage "write data bit 3" [concat [data_pins "u_apb_bridge.write_data_pin\[3\]\$*" D] \
        [data_pins "u_apb_bridge.write_data\[3\]\$*" D] [data_pins "u_regs.held_write_data\[3\]\$*" D]]
    cone_line $stage "scan inputs of the new registers" [concat [data_pins "u_regs.partial_off\$*" SI] \
        [data_pins "u_apb_bridge.write_data_pin\[3\]\$*" SI] [data_pins "u_apb_bridge.write_data\[3\]\$*" SI] \
        [data_pins "u_regs.held_write_data\[3\]\$*" SI]]
}
