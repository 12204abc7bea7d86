# ----------------------------------------------------------------------
# synth_top.tcl    Top synthesis, slices as black boxes
# ----------------------------------------------------------------------

# Usage: gatesyn tools/synth_top.tcl OUT_DIR THREADS SDC RTL...
lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $threads

# ====================================================================
# Libraries
# ====================================================================

# The first library sets the units (ps, fF). The macros have ns and pF
# and a typical view only, so they are read last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_2048x39.lib

# As for the slice, but the reset synchronizers and the TAP need the
# flop with an asynchronous reset, which stays out of the chains.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_*
  SDF* ICG*
}
read_liberty -dont_use $dont_use {*}$libraries

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# ====================================================================
# Design
# ====================================================================

# The slice is hardened apart and placed four times.
read_rtl -top oba_top -unit_per_file -blackbox oba_slice {*}$rtl_files
set_reset_inputs {core_rst_n apb_presetn trst_n}

# Registers keep their RTL names and polarity, for the equivalence proof
# and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ====================================================================
# Synthesis
# ====================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/oba_top.v
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_results > $out_dir/results.txt
