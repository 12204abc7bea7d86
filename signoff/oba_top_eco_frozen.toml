# ----------------------------------------------------------------------
# oba_top_eco_frozen.toml    Frozen layout of release 1.1, generated
# ----------------------------------------------------------------------

# Written by scripts/eco_frozen.py from the report of the functional ECO;
# make eco-frozen writes it again, and make signoff compares.
# Removed cells: 136. New registers: 41.

[frozen]
start  = "build/top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells listed are the release 1.0 gates that only the old cones of the changed registers used, removed as dead, and the new registers of release 1.1, clocked from existing leaves of their domain's tree"
except = [
  # Gates of the old cones, dead after the new cones were connected
  "_42205_",
  "_48446_",
  "_48447_",
  "_50515_",
  "_50519_",
  "_50524_",
  "_50526_",
  "_50528_",
  "_50529_",
  "_50530_",
  "_50531_",
  "_50536_",
  "_50537_",
  "_50538_",
  "_50543_",
  "_50544_",
  "_50546_",
  "_50547_",
  "_50548_",
  "_50549_",
  "_50550_",
  "_50551_",
  "_50552_",
  "_50557_",
  "_50558_",
  "_50560_",
  "_50561_",
  "_50562_",
  "_50563_",
  "_50564_",
  "_50565_",
  "_50566_",
  "_50571_",
  "_50572_",
  "_50574_",
  "_50575_",
  "_50576_",
  "_50578_",
  "_50583_",
  "_50584_",
  "_50586_",
  "_50587_",
  "_50588_",
  "_50589_",
  "_50590_",
  "_50595_",
  "_50596_",
  "_50598_",
  "_50599_",
  "_50600_",
  "_50601_",
  "_50606_",
  "_50608_",
  "_50613_",
  "_50614_",
  "_50615_",
  "_50616_",
  "_50621_",
  "_50622_",
  "_50624_",
  "_50625_",
  "_50626_",
  "_50627_",
  "_50631_",
  "_50634_",
  "_50636_",
  "_50637_",
  "_50638_",
  "_50639_",
  "_50640_",
  "_50641_",
  "_50642_",
  "_50647_",
  "_50648_",
  "_50650_",
  "_50651_",
  "_50652_",
  "_50653_",
  "_50659_",
  "_50661_",
  "_50662_",
  "_50666_",
  "_50667_",
  "_50671_",
  "_50672_",
  "_50676_",
  "_50677_",
  "_50681_",
  "_50682_",
  "_50939_",
  "_50940_",
  "_50941_",
  "_50942_",
  "_50943_",
  "_50944_",
  "_50945_",
  "_50946_",
  "_50947_",
  "_50948_",
  "_50949_",
  "_50950_",
  "_50951_",
  "_50952_",
  "_50953_",
  "_50954_",
  "_51298_",
  "_52620_",
  "_52640_",
  "_52641_",
  "_52642_",
  "_52677_",
  "_52678_",
  "_52680_",
  "_52732_",
  "_52733_",
  "_52782_",
  "_52795_",
  "load_slew7922",
  "load_slew8300",
  "load_slew8857",
  "load_slew8858",
  "load_slew8859",
  "load_slew8860",
  "load_slew9092",
  "load_slew9093",
  "load_slew9094",
  "load_slew9095",
  "load_slew9277",
  "load_slew9428",
  "load_slew9429",
  "load_slew9430",
  "load_slew9431",
  "load_slew9432",
  "load_slew9593",
  "load_slew9594",
  "rebuffer10545",
  # New registers of release 1.1
  "u_control.u_apb_regs.copy_min_free_ids[0]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[10]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[11]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[12]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[1]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[2]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[3]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[4]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[5]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[6]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[7]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[8]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.copy_min_free_ids[9]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.held_clear_mask[4]$_SDFFE_PP0P_",
  "u_control.u_apb_regs.waiting_clear_mask[4]$_SDFF_PP0_",
  "u_control.u_status_snapshot.min_free_ids[0]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[10]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[11]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[12]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[1]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[2]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[3]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[4]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[5]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[6]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[7]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[8]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.min_free_ids[9]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[0]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[10]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[11]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[12]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[1]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[2]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[3]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[4]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[5]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[6]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[7]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[8]$_SDFFE_PP0P_",
  "u_control.u_status_snapshot.snapshot_min_free_ids[9]$_SDFFE_PP0P_",
]
