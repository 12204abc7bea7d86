# ----------------------------------------------------------------------
# synth_modules.tcl    Cell counts by module, hierarchy kept
# ----------------------------------------------------------------------

# Usage: gatesyn tools/synth_modules.tcl LEVEL OUT_DIR THREADS SDC RTL...
# The same libraries and settings as the level's own synthesis, with
# every module kept, so that the count of each unit can be read. The
# netlist is not used by the flow.
lassign $argv level out_dir threads sdc
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count $threads

# ====================================================================
# Libraries
# ====================================================================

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
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
if {$level eq "oba_slice"} {
  lappend libraries $lib_dir/fakeram_256x128.lib
  lappend dont_use DFFASRHQN*
} else {
  lappend libraries $lib_dir/fakeram7_256x32.lib $lib_dir/fakeram7_2048x39.lib
}
read_liberty -dont_use $dont_use {*}$libraries

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

# ====================================================================
# Design
# ====================================================================

if {$level eq "oba_slice"} {
  read_rtl -top oba_slice -unit_per_file {*}$rtl_files
  set_reset_inputs core_rst_n
} else {
  read_rtl -top oba_top -unit_per_file -blackbox oba_slice {*}$rtl_files
  set_reset_inputs {core_rst_n apb_presetn trst_n}
}
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc

synthesize

report_cell_usage > $out_dir/cell_usage_by_module.txt
report_design_area > $out_dir/area.txt
