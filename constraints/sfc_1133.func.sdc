# CORE CLOCK
# Times are in ps.
create_clock -name clk_core -period 882.35 [get_ports clk_core]

# APB CLOCK
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files have a typical view only, so they take twice the
# derate of the cells to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode: the scan multiplexers select functional data and the
# clock gates follow their enables. A layout step may set SFC_SCAN_EN_FREE
# to leave scan_en timed as a port, so that shift paths get hold repair too.
if {![info exists ::env(SFC_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Loads are in fF.
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. Each is
# release 1.0's budget scaled to the grade's period (16/17).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb  [at_mean_arrival clk_apb]

# LOAD REQUESTS
set_input_delay {*}$core -max 395.3 [get_ports ld*]
set_input_delay {*}$core -min 0   [get_ports ld*]

# STORE REQUESTS
set_input_delay {*}$core -max 442.4 [get_ports st*]
set_input_delay {*}$core -min 0   [get_ports st*]

# RESPONSES
set_output_delay {*}$core -max 442.4 [get_ports rsp*]
set_output_delay {*}$core -min 0   [get_ports rsp*]

# COMMIT, L1 WRITE, RETIRE AND SQUASH
set_input_delay {*}$core -max 484.8 [get_ports {cmt_* ret* sq_*}]
set_input_delay {*}$core -min 0   [get_ports {cmt_* ret* sq_*}]

# RE-EXECUTE FLAGS
set_output_delay {*}$core -max 395.3 [get_ports rex*]
set_output_delay {*}$core -min 0   [get_ports rex*]

# READY AND SCAN
# Chains 0 to 30 hold the core domain's flops and chain 31 the APB domain's,
# so each chain's ports are timed against the clock of its flops.
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs [get_ports sfc_ready]
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
# The ready and core scan ports are held to half the period, as in 1.0.
set_input_delay  {*}$core -max 441.2  $core_scan_inputs
set_input_delay  {*}$core -min 0      $core_scan_inputs
set_output_delay {*}$core -max 441.2  $core_scan_outputs
set_output_delay {*}$core -min 0      $core_scan_outputs
set_input_delay  {*}$apb  -max 5000   [get_ports {scan_in[31]}]
set_input_delay  {*}$apb  -min 0      [get_ports {scan_in[31]}]
set_output_delay {*}$apb  -max 5000   [get_ports {scan_out[31]}]
set_output_delay {*}$apb  -min 0      [get_ports {scan_out[31]}]

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers.
# Bound each reset pin to its synchronizer's first stage by one core period.
set_max_delay -ignore_clock_latency 882.35 -from [get_ports {rst_core_n rst_apb_n}]
# Hold has no meaning for an asynchronous reset edge.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# CLOCK DOMAIN CROSSINGS
# The APB bridge and the core registers talk through a four-phase
# handshake whose request and acknowledge are synchronized. The address,
# write data, read data and error are held stable while the request or
# acknowledge that qualifies them can be seen high on the other side, a
# core reset included.
# Bound every APB to core path by one core period, so held words settle first.
set_max_delay -ignore_clock_latency 882.35 -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Bound every core to APB path by one core period, for the same reason.
set_max_delay -ignore_clock_latency 882.35 -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The clocks are asynchronous, so a hold check from APB to core means nothing.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check from core to APB means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
