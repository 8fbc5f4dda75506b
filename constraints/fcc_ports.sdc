# Top-level ports, sourced by each mode after its clocks and case analysis

# Drive, load and variation
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells. It sits inside the partitions and
# counts where both levels are timed flat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets
# Budgets count from the mean clock arrival at the registers, and every minimum delay is 0. At the shift
# period every port takes the test pins' budget, 40% of the period. In test mode axi_clk is not declared: the
# clock mux puts the register file on clk, and the reset pins reach the flops through their bypass.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set test_budget [expr {0.4 * $period}]
set at_speed [expr {$period <= 1000}]
set lookup_budget [expr {$at_speed ? 400 : $test_budget}]
set fill_budget [expr {$at_speed ? 350 : $test_budget}]
set functional [llength [get_clocks -quiet axi_clk]]

# Lookup (north)
set requests [get_ports {lk_req_* lk_release}]
set_input_delay {*}$core -max $lookup_budget $requests
set_input_delay {*}$core -min 0 $requests
set responses [get_ports {lk_resp_* lk_ready lk_tile_lost}]
set_output_delay {*}$core -max $lookup_budget $responses
set_output_delay {*}$core -min 0 $responses

# Fill (south)
set beats [get_ports {fill_valid fill_first fill_last fill_data*}]
set_input_delay {*}$core -max $fill_budget $beats
set_input_delay {*}$core -min 0 $beats
set fill_status [get_ports {fill_ready fill_tile_lost}]
set_output_delay {*}$core -max $fill_budget $fill_status
set_output_delay {*}$core -min 0 $fill_status

# Registers (west)
if {$functional} {
  set registers [at_mean_arrival axi_clk]
  set register_budget 1000
} else {
  set registers $core
  set register_budget $test_budget
}
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$registers -max $register_budget $axi_inputs
set_input_delay {*}$registers -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
  s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$registers -max $register_budget $axi_outputs
set_output_delay {*}$registers -min 0 $axi_outputs

# TAP (west)
set tap [at_mean_arrival tck]
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Test (west)
set test [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $test_budget $test
set_input_delay {*}$core -min 0 $test
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# At speed scan_en is low, so no flop takes its SI pin and the tester does not sample scan_out: an SDFHx1 passes
# SI only while SE is high, and SE is scan_en, which case analysis holds low in every at-speed mode. The partitions'
# timing views keep their scan_in and scan_out arcs, since one view serves every mode and case analysis cannot
# reach inside it, and the lockup and exit latches that the flow adds pass only chain data. These paths get the
# shift clock's ten cycles here and are timed in full in shift.
if {$at_speed} {
  set_multicycle_path 10 -setup -from [get_ports scan_in*]
  set_multicycle_path 9 -hold -from [get_ports scan_in*]
  set_multicycle_path 10 -setup -through [get_pins u_bank*/scan_out*]
  set_multicycle_path 9 -hold -through [get_pins u_bank*/scan_out*]
  set_multicycle_path 10 -setup -to [get_ports scan_out*]
  set_multicycle_path 9 -hold -to [get_ports scan_out*]
  set chain_latches [get_cells -quiet {scan_lockup_* scan_exit_*}]
  if {[llength $chain_latches]} {
    set_multicycle_path 10 -setup -to [get_pins -of_objects $chain_latches -filter {direction == input}]
    set_multicycle_path 9 -hold -to [get_pins -of_objects $chain_latches -filter {direction == input}]
  }
}

# Resets (west)
# In test mode the tester drives rst_n and axi_rst_n through the reset bypass, in step with clk, and capture holds
# rst_n at 1. Outside test mode both are asynchronous, and the crossings bound their paths from these budgets on.
set resets [get_ports {rst_n axi_rst_n}]
if {$functional} {
  set_input_delay {*}$core -max $test_budget [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$registers -max [expr {0.4 * [get_property [get_clocks axi_clk] period]}] [get_ports axi_rst_n]
  set_input_delay {*}$registers -min 0 [get_ports axi_rst_n]
} else {
  set_input_delay {*}$core -max $test_budget $resets
  set_input_delay {*}$core -min 0 $resets
}
# trst_n is asynchronous in every mode and likewise bounded with the crossings.
set_input_delay {*}$tap -max $tap_budget [get_ports trst_n]
set_input_delay {*}$tap -min 0 [get_ports trst_n]
