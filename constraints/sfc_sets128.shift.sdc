# Times in ps, capacitances in fF.

# CLOCKS
# In shift both clocks come from the tester at 100 MHz in one phase, so
# they are timed together and a chain may pass from one domain to the other.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files have a typical view only, so they take twice the
# derate of the cells to cover the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Scan shift: every scan flop takes its scan input and the clock gates are
# held open through their test enable.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb  [at_mean_arrival clk_apb]

# CORE PORTS
set core_inputs  [get_ports {ld* st* cmt_* ret* sq_* scan_en scan_in*}]
set core_outputs [get_ports {rsp* rex* sfc_ready scan_out*}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# APB PORTS
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# RESETS
# Both resets are asynchronous and enter two-stage synchronizers.
# Bound each reset pin to its synchronizer's first stage by one core period.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_core_n rst_apb_n}]
# Hold has no meaning for an asynchronous reset edge.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
