# ----------------------------------------------------------------------
# oba_slice_ports.sdc    Slice port budgets and derates
# ----------------------------------------------------------------------

# ====================================================================
# Drive and load
# ====================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ====================================================================
# Clock paths
# ====================================================================

# 80 ps holds at SS on every pin of the tree, the port and the banks'
# clock pins included. Above it the kit's tables step to 160 ps, and a
# clock buffer's delay moves by 0.2 ps or more per ps of slew.
set_max_transition -clock_path 80 [get_clocks core_clk]

# ====================================================================
# Link ports
# ====================================================================

# Every link is registered at both ends, so each port gives 700 ps of the
# period to the top's register and the wire across the channel, and keeps
# the rest for its own buffer and the wire to the first register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set link_inputs [get_ports {
  key_valid key_coord[*] key_root_ptr[*] key_alloc_root key_evict key_frame
  res_ready
  brick_gnt_valid brick_gnt_id[*] brick_empty
  bist_start
}]
set link_outputs [get_ports {
  key_ready
  res_valid res_brick[*] res_new res_frame res_drop res_evicted
  root_valid root_fail root_index[*] root_ptr[*]
  brick_credit
  bist_done bist_fail
}]

set_input_delay  {*}$outside -max 700 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# The reset pin also gates every valid and ready of the links, so that
# none is offered at the first edge of a reset. That path crosses the
# slice into an output budget of 700 ps, so the top must deliver the
# reset within 200 ps, from its register through one gate.
set_input_delay  {*}$outside -max 200 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0   [get_ports core_rst_n]

# ====================================================================
# Test ports
# ====================================================================

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]

set_input_delay  {*}$outside -max 700 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 700 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# ====================================================================
# Derates
# ====================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank macro has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
