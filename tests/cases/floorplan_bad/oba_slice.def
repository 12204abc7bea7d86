# ----------------------------------------------------------------------
# oba_slice.def    Placed slice with floorplan and scan faults
# ----------------------------------------------------------------------

# Bank 3 is flipped away from the channel, res_ready sits on the south
# edge, key_coord[1] and key_coord[2] are swapped, root_ptr[0] is on M7,
# one chain runs through a second clock, one ends on a synchronizer's
# first stage, two flops are in no chain, the banks alone fill the core
# to 34%, and a VDD strap runs on M8.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oba_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95364 186570 ) ;
ROW ROW_EVEN asap7sc7p5t 2160 2160 N DO 1686 BY 338 STEP 54 540 ;
ROW ROW_ODD asap7sc7p5t 2160 2430 FS DO 1686 BY 337 STEP 54 540 ;
COMPONENTS 11 ;
    - bank_0 fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - bank_1 fakeram_256x128 + FIXED ( 76484 2160 ) N ;
    - bank_2 fakeram_256x128 + FIXED ( 2160 86400 ) FN ;
    - bank_3 fakeram_256x128 + FIXED ( 76484 86400 ) FN ;
    - chain_a_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 150000 ) N ;
    - chain_a_1 SDFHx1_ASAP7_75t_R + PLACED ( 32000 150000 ) N ;
    - sync.first_stage_reg SDFHx1_ASAP7_75t_R + PLACED ( 34000 150000 ) N ;
    - chain_b_0 SDFHx1_ASAP7_75t_R + PLACED ( 36000 150000 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 38000 150000 ) N ;
    - sync.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 45000 150000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 40000 151000 ) N ;
END COMPONENTS
PINS 109 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 186570 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2861 186570 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3723 186570 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 4585 186570 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5447 186570 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6309 186570 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7171 186570 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8033 186570 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8895 186570 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 9757 186570 ) N ;
    - bist_start + NET bist_start + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10619 186570 ) N ;
    - bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 11481 186570 ) N ;
    - bist_fail + NET bist_fail + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12343 186570 ) N ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 13205 186570 ) N ;
    - key_ready + NET key_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14066 186570 ) N ;
    - key_coord[0] + NET key_coord[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14928 186570 ) N ;
    - key_coord[1] + NET key_coord[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 16652 186570 ) N ;
    - key_coord[2] + NET key_coord[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 15790 186570 ) N ;
    - key_coord[3] + NET key_coord[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 17514 186570 ) N ;
    - key_coord[4] + NET key_coord[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 18376 186570 ) N ;
    - key_coord[5] + NET key_coord[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 19238 186570 ) N ;
    - key_coord[6] + NET key_coord[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20100 186570 ) N ;
    - key_coord[7] + NET key_coord[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20962 186570 ) N ;
    - key_coord[8] + NET key_coord[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 21824 186570 ) N ;
    - key_coord[9] + NET key_coord[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22686 186570 ) N ;
    - key_coord[10] + NET key_coord[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 23548 186570 ) N ;
    - key_coord[11] + NET key_coord[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 24410 186570 ) N ;
    - key_coord[12] + NET key_coord[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 25271 186570 ) N ;
    - key_coord[13] + NET key_coord[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 26133 186570 ) N ;
    - key_coord[14] + NET key_coord[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 26995 186570 ) N ;
    - key_coord[15] + NET key_coord[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 27857 186570 ) N ;
    - key_coord[16] + NET key_coord[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 28719 186570 ) N ;
    - key_coord[17] + NET key_coord[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 29581 186570 ) N ;
    - key_coord[18] + NET key_coord[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30443 186570 ) N ;
    - key_coord[19] + NET key_coord[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 31305 186570 ) N ;
    - key_coord[20] + NET key_coord[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32167 186570 ) N ;
    - key_root_ptr[0] + NET key_root_ptr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 33029 186570 ) N ;
    - key_root_ptr[1] + NET key_root_ptr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 33891 186570 ) N ;
    - key_root_ptr[2] + NET key_root_ptr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34753 186570 ) N ;
    - key_root_ptr[3] + NET key_root_ptr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 35615 186570 ) N ;
    - key_root_ptr[4] + NET key_root_ptr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 36476 186570 ) N ;
    - key_root_ptr[5] + NET key_root_ptr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37338 186570 ) N ;
    - key_root_ptr[6] + NET key_root_ptr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38200 186570 ) N ;
    - key_root_ptr[7] + NET key_root_ptr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39062 186570 ) N ;
    - key_root_ptr[8] + NET key_root_ptr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39924 186570 ) N ;
    - key_root_ptr[9] + NET key_root_ptr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40786 186570 ) N ;
    - key_alloc_root + NET key_alloc_root + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 41648 186570 ) N ;
    - key_evict + NET key_evict + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 42510 186570 ) N ;
    - key_frame + NET key_frame + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 43372 186570 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 44234 186570 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 45096 186570 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 45958 186570 ) N ;
    - res_ready + NET res_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 46820 0 ) N ;
    - res_brick[0] + NET res_brick[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 47682 186570 ) N ;
    - res_brick[1] + NET res_brick[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 48543 186570 ) N ;
    - res_brick[2] + NET res_brick[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 49405 186570 ) N ;
    - res_brick[3] + NET res_brick[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50267 186570 ) N ;
    - res_brick[4] + NET res_brick[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 51129 186570 ) N ;
    - res_brick[5] + NET res_brick[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 51991 186570 ) N ;
    - res_brick[6] + NET res_brick[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 52853 186570 ) N ;
    - res_brick[7] + NET res_brick[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 53715 186570 ) N ;
    - res_brick[8] + NET res_brick[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 54577 186570 ) N ;
    - res_brick[9] + NET res_brick[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 55439 186570 ) N ;
    - res_brick[10] + NET res_brick[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 56301 186570 ) N ;
    - res_brick[11] + NET res_brick[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 57163 186570 ) N ;
    - res_brick[12] + NET res_brick[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 58025 186570 ) N ;
    - res_new + NET res_new + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 58887 186570 ) N ;
    - res_frame + NET res_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 59748 186570 ) N ;
    - res_drop + NET res_drop + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60610 186570 ) N ;
    - res_evicted + NET res_evicted + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 61472 186570 ) N ;
    - root_valid + NET root_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 62334 186570 ) N ;
    - root_fail + NET root_fail + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 63196 186570 ) N ;
    - root_index[0] + NET root_index[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 64058 186570 ) N ;
    - root_index[1] + NET root_index[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 64920 186570 ) N ;
    - root_index[2] + NET root_index[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 65782 186570 ) N ;
    - root_index[3] + NET root_index[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 66644 186570 ) N ;
    - root_index[4] + NET root_index[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 67506 186570 ) N ;
    - root_index[5] + NET root_index[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 68368 186570 ) N ;
    - root_index[6] + NET root_index[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 69230 186570 ) N ;
    - root_index[7] + NET root_index[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 70092 186570 ) N ;
    - root_index[8] + NET root_index[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 70953 186570 ) N ;
    - root_ptr[0] + NET root_ptr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 71815 186570 ) N ;
    - root_ptr[1] + NET root_ptr[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 72677 186570 ) N ;
    - root_ptr[2] + NET root_ptr[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 73539 186570 ) N ;
    - root_ptr[3] + NET root_ptr[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 74401 186570 ) N ;
    - root_ptr[4] + NET root_ptr[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 75263 186570 ) N ;
    - root_ptr[5] + NET root_ptr[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 76125 186570 ) N ;
    - root_ptr[6] + NET root_ptr[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 76987 186570 ) N ;
    - root_ptr[7] + NET root_ptr[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 77849 186570 ) N ;
    - root_ptr[8] + NET root_ptr[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 78711 186570 ) N ;
    - root_ptr[9] + NET root_ptr[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 79573 186570 ) N ;
    - brick_credit + NET brick_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 80435 186570 ) N ;
    - brick_gnt_valid + NET brick_gnt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 81297 186570 ) N ;
    - brick_gnt_id[0] + NET brick_gnt_id[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 82158 186570 ) N ;
    - brick_gnt_id[1] + NET brick_gnt_id[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 83020 186570 ) N ;
    - brick_gnt_id[2] + NET brick_gnt_id[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 83882 186570 ) N ;
    - brick_gnt_id[3] + NET brick_gnt_id[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 84744 186570 ) N ;
    - brick_gnt_id[4] + NET brick_gnt_id[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 85606 186570 ) N ;
    - brick_gnt_id[5] + NET brick_gnt_id[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 86468 186570 ) N ;
    - brick_gnt_id[6] + NET brick_gnt_id[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 87330 186570 ) N ;
    - brick_gnt_id[7] + NET brick_gnt_id[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 88192 186570 ) N ;
    - brick_gnt_id[8] + NET brick_gnt_id[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 89054 186570 ) N ;
    - brick_gnt_id[9] + NET brick_gnt_id[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 89916 186570 ) N ;
    - brick_gnt_id[10] + NET brick_gnt_id[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90778 186570 ) N ;
    - brick_gnt_id[11] + NET brick_gnt_id[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 91640 186570 ) N ;
    - brick_gnt_id[12] + NET brick_gnt_id[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 92502 186570 ) N ;
    - brick_empty + NET brick_empty + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 93364 186570 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( -272 -100 ) ( 272 100 ) + FIXED ( 20000 93000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M7 ( -272 -100 ) ( 272 100 ) + FIXED ( 30000 93000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M7 544 + SHAPE STRIPE ( 20000 2160 ) ( 20000 184410 ) NEW M8 1600 + SHAPE STRIPE ( 2160 90000 ) ( 93204 90000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M7 544 + SHAPE STRIPE ( 30000 2160 ) ( 30000 184410 ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( chain_a_0 CLK ) ( sync.first_stage_reg CLK ) ( sync.q_reg CLK ) ( chain_b_0 CLK ) ( loose_flop CLK ) + USE SIGNAL ;
    - bist_start ( PIN bist_start ) ( chain_a_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a_0 SI ) + USE SIGNAL ;
    - a0_q ( chain_a_0 QN ) ( chain_a_1 SI ) + USE SIGNAL ;
    - a1_q ( chain_a_1 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_b_0 SI ) + USE SIGNAL ;
    - b0_q ( chain_b_0 QN ) ( sync.first_stage_reg SI ) + USE SIGNAL ;
    - sync_q ( sync.first_stage_reg QN ) ( PIN scan_out[1] ) ( sync.q_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
