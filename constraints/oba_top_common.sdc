# ----------------------------------------------------------------------
# oba_top_common.sdc    Top port budgets, crossings and derates
# ----------------------------------------------------------------------

# ====================================================================
# Drive and load
# ====================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ====================================================================
# Clock paths
# ====================================================================

# The slices' limit holds on every tree of the top too, the slices'
# clock pins included.
set_max_transition -clock_path 80 [get_clocks {core_clk apb_pclk tck}]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set apb_side  [at_mean_arrival apb_pclk]
set tap_side  [at_mean_arrival tck]

# ====================================================================
# Depth input, core_clk
# ====================================================================

set depth_inputs [get_ports {depth_tdata[*] depth_tvalid depth_tuser depth_tlast}]

set_input_delay  {*}$core_side -max 470 $depth_inputs
set_input_delay  {*}$core_side -min 0   $depth_inputs
set_output_delay {*}$core_side -max 520 [get_ports depth_tready]
set_output_delay {*}$core_side -min 0   [get_ports depth_tready]

# ====================================================================
# Visible list output, core_clk
# ====================================================================

set vis_outputs [get_ports {vis_tdata[*] vis_tkeep[*] vis_tvalid vis_tlast}]

set_output_delay {*}$core_side -max 520 $vis_outputs
set_output_delay {*}$core_side -min 0   $vis_outputs
set_input_delay  {*}$core_side -max 470 [get_ports vis_tready]
set_input_delay  {*}$core_side -min 0   [get_ports vis_tready]

# ====================================================================
# APB, apb_pclk
# ====================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_side -max 2000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# ====================================================================
# TAP, tck
# ====================================================================

# A quarter of the TCK period each way; tdo leaves on the falling edge.
set_input_delay  {*}$tap_side -max 10000 [get_ports {tms tdi}]
set_input_delay  {*}$tap_side -min 0     [get_ports {tms tdi}]
set_output_delay {*}$tap_side -max 10000 [get_ports tdo]
set_output_delay {*}$tap_side -min 0     [get_ports tdo]

# ====================================================================
# Scan and test, core_clk and apb_pclk
# ====================================================================

# Chains 0 to 2 hold the core flops of the top and chain 3 its APB
# flops; chains 4 to 19 run through the slices. Each mode sets the budget
# of the scan ports. scan_en reaches every scan flop and slice from one
# pin, so it keeps 100 ps.
set core_scan_inputs  [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                                  scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                                  scan_out[18] scan_out[19]}]

set_input_delay  {*}$core_side -max 100 [get_ports scan_en]
set_input_delay  {*}$core_side -min 0   [get_ports scan_en]
set_input_delay  {*}$core_side -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_side -min 0            $core_scan_inputs
set_output_delay {*}$core_side -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_side -min 0            $core_scan_outputs

set_input_delay  {*}$apb_side -max $scan_budget [get_ports scan_in[3]]
set_input_delay  {*}$apb_side -min 0            [get_ports scan_in[3]]
set_output_delay {*}$apb_side -max $scan_budget [get_ports scan_out[3]]
set_output_delay {*}$apb_side -min 0            [get_ports scan_out[3]]

# ====================================================================
# Resets
# ====================================================================

set_input_delay {*}$core_side 0 [get_ports core_rst_n]
set_input_delay {*}$apb_side  0 [get_ports apb_presetn]
set_input_delay {*}$tap_side  0 [get_ports trst_n]

# Each reset pin is asserted asynchronously and released through a
# two-flop synchronizer; its paths are bounded by one period of its
# own clock in the mode. In shift mode test_mode passes the pins
# straight to the registers, which the tester changes only at the shift
# period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The reset pin of the core is asynchronous, so its hold is not checked.
set_false_path -hold -from [get_ports core_rst_n]
# Assertion reaches depth_tready and vis_tvalid, and apb_pslverr and
# apb_prdata of a core-backed access, through the clear pins of the
# synchronizers, a path that no clock edge launches. The pin is held low
# for at least eight core periods, far longer than that path, and the
# resets run of the top testbench checks each of these ports from the
# first edge of the reset.
set_false_path -setup -from [get_ports core_rst_n] \
  -to [get_ports {depth_tready vis_tvalid apb_pslverr apb_prdata[*]}]
# APB reset pin, bounded by one APB period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# The APB reset pin is asynchronous, so its hold is not checked.
set_false_path -hold -from [get_ports apb_presetn]
# TAP reset pin, bounded by one TCK period.
set_max_delay 40000 -ignore_clock_latency -from [get_ports trst_n]
# The TAP reset pin is asynchronous, so its hold is not checked.
set_false_path -hold -from [get_ports trst_n]

# ====================================================================
# Clock domain crossings
# ====================================================================

# Held data and toggles from APB reach the core through synchronizers;
# one core period bounds the skew between the bits of a word.
set_max_delay 1157 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# APB to core crosses asynchronously, so its hold is not checked.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The status snapshot and acknowledges from the core, within one core period.
set_max_delay 1157 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Core to APB crosses asynchronously, so its hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The BIST start toggle from the TAP, within one core period.
set_max_delay 1157 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# TCK to core crosses asynchronously, so its hold is not checked.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# BIST status levels to the TAP, within one core period.
set_max_delay 1157 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Core to TCK crosses asynchronously, so its hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# ====================================================================
# Derates
# ====================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The root table, bitmap and free-list macros have a typical view only,
# so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_2048x39}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_2048x39}]
