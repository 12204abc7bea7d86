# ----------------------------------------------------------------------
# synth_slice.tcl    Slice synthesis at the slow corner
# ----------------------------------------------------------------------

# Usage: gatesyn tools/synth_slice.tcl OUT_DIR THREADS SDC RTL...
lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $threads

# ====================================================================
# Libraries
# ====================================================================

# The first library sets the units (ps, fF). The bank macro has ns and pF
# and a typical view only, so it is read last.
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
lappend libraries $lib_dir/fakeram_256x128.lib

# Small-drive cells are barred for pin access, as in the layout. Flops
# without a scan twin (DFFHQx4, DFFLQx4) are barred so that every flop
# can be swapped for SDFH or SDFL after the floorplan. Scan flops and
# clock gates come only from the flow and the clock-gate wrapper.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN*
  SDF* ICG*
}
read_liberty -dont_use $dont_use {*}$libraries

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# ====================================================================
# Design
# ====================================================================

read_rtl -top oba_slice -unit_per_file {*}$rtl_files
set_reset_inputs core_rst_n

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

write_netlist $out_dir/oba_slice.v
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_results > $out_dir/results.txt
