# ----------------------------------------------------------------------
# oba_top.def    Routed top with outline, channel, pin and Vt faults
# ----------------------------------------------------------------------

# The core is 600 x 330 um, so neither its 2:1 aspect ratio nor its
# utilization holds. The channel between the second and third slices is
# 14 um, vis_tdata[3] and vis_tdata[4] are swapped, tdo sits on the north
# edge, and five of the nine counted cells are SLVT.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oba_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 604260 334260 ) ;
ROW ROW_EVEN asap7sc7p5t 2160 2160 N DO 11110 BY 611 STEP 54 540 ;
ROW ROW_ODD asap7sc7p5t 2160 2430 FS DO 11110 BY 611 STEP 54 540 ;
COMPONENTS 16 ;
    - u_slice0 oba_slice + FIXED ( 140000 2160 ) N ;
    - u_slice1 oba_slice + FIXED ( 254978 2160 ) N ;
    - u_slice2 oba_slice + FIXED ( 371956 2160 ) N ;
    - u_slice3 oba_slice + FIXED ( 486934 2160 ) N ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 300000 250020 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 302000 250020 ) N ;
    - cell_2 NAND2xp33_ASAP7_75t_SL + PLACED ( 304000 250020 ) N ;
    - cell_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 306000 250020 ) N ;
    - cell_4 AND2x2_ASAP7_75t_SL + PLACED ( 308000 250020 ) N ;
    - cell_5 BUFx2_ASAP7_75t_R + PLACED ( 310000 250020 ) N ;
    - cell_6 INVx1_ASAP7_75t_R + PLACED ( 312000 250020 ) N ;
    - cell_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 314000 250020 ) N ;
    - cell_8 TIEHIx1_ASAP7_75t_R + PLACED ( 316000 250020 ) N ;
    - cell_9 TAPCELL_ASAP7_75t_R + PLACED ( 318000 250020 ) N ;
    - cell_10 FILLER_ASAP7_75t_SL + PLACED ( 320000 250020 ) N ;
    - cell_11 FILLER_ASAP7_75t_SL + PLACED ( 322000 250020 ) N ;
END COMPONENTS
PINS 275 ;
    - depth_tdata[0] + NET depth_tdata[0] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 334260 ) N ;
    - depth_tdata[1] + NET depth_tdata[1] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 102500 334260 ) N ;
    - depth_tdata[2] + NET depth_tdata[2] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 105000 334260 ) N ;
    - depth_tdata[3] + NET depth_tdata[3] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 107500 334260 ) N ;
    - depth_tdata[4] + NET depth_tdata[4] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 110000 334260 ) N ;
    - depth_tdata[5] + NET depth_tdata[5] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 112500 334260 ) N ;
    - depth_tdata[6] + NET depth_tdata[6] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 115000 334260 ) N ;
    - depth_tdata[7] + NET depth_tdata[7] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 117500 334260 ) N ;
    - depth_tdata[8] + NET depth_tdata[8] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 334260 ) N ;
    - depth_tdata[9] + NET depth_tdata[9] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 122500 334260 ) N ;
    - depth_tdata[10] + NET depth_tdata[10] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 125000 334260 ) N ;
    - depth_tdata[11] + NET depth_tdata[11] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 127500 334260 ) N ;
    - depth_tdata[12] + NET depth_tdata[12] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 334260 ) N ;
    - depth_tdata[13] + NET depth_tdata[13] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 132500 334260 ) N ;
    - depth_tdata[14] + NET depth_tdata[14] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 135000 334260 ) N ;
    - depth_tdata[15] + NET depth_tdata[15] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 137500 334260 ) N ;
    - depth_tdata[16] + NET depth_tdata[16] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 140000 334260 ) N ;
    - depth_tdata[17] + NET depth_tdata[17] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 142500 334260 ) N ;
    - depth_tdata[18] + NET depth_tdata[18] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 145000 334260 ) N ;
    - depth_tdata[19] + NET depth_tdata[19] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 147500 334260 ) N ;
    - depth_tdata[20] + NET depth_tdata[20] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 334260 ) N ;
    - depth_tdata[21] + NET depth_tdata[21] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 152500 334260 ) N ;
    - depth_tdata[22] + NET depth_tdata[22] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 155000 334260 ) N ;
    - depth_tdata[23] + NET depth_tdata[23] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 157500 334260 ) N ;
    - depth_tdata[24] + NET depth_tdata[24] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 160000 334260 ) N ;
    - depth_tdata[25] + NET depth_tdata[25] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 162500 334260 ) N ;
    - depth_tdata[26] + NET depth_tdata[26] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 165000 334260 ) N ;
    - depth_tdata[27] + NET depth_tdata[27] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 167500 334260 ) N ;
    - depth_tdata[28] + NET depth_tdata[28] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 170000 334260 ) N ;
    - depth_tdata[29] + NET depth_tdata[29] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 172500 334260 ) N ;
    - depth_tdata[30] + NET depth_tdata[30] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 175000 334260 ) N ;
    - depth_tdata[31] + NET depth_tdata[31] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 177500 334260 ) N ;
    - depth_tdata[32] + NET depth_tdata[32] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 180000 334260 ) N ;
    - depth_tdata[33] + NET depth_tdata[33] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 182500 334260 ) N ;
    - depth_tdata[34] + NET depth_tdata[34] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 185000 334260 ) N ;
    - depth_tdata[35] + NET depth_tdata[35] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 187500 334260 ) N ;
    - depth_tdata[36] + NET depth_tdata[36] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 190000 334260 ) N ;
    - depth_tdata[37] + NET depth_tdata[37] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 192500 334260 ) N ;
    - depth_tdata[38] + NET depth_tdata[38] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 195000 334260 ) N ;
    - depth_tdata[39] + NET depth_tdata[39] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 197500 334260 ) N ;
    - depth_tdata[40] + NET depth_tdata[40] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 334260 ) N ;
    - depth_tdata[41] + NET depth_tdata[41] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 202500 334260 ) N ;
    - depth_tdata[42] + NET depth_tdata[42] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 205000 334260 ) N ;
    - depth_tdata[43] + NET depth_tdata[43] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 207500 334260 ) N ;
    - depth_tdata[44] + NET depth_tdata[44] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 210000 334260 ) N ;
    - depth_tdata[45] + NET depth_tdata[45] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 212500 334260 ) N ;
    - depth_tdata[46] + NET depth_tdata[46] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 215000 334260 ) N ;
    - depth_tdata[47] + NET depth_tdata[47] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 217500 334260 ) N ;
    - depth_tdata[48] + NET depth_tdata[48] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 220000 334260 ) N ;
    - depth_tdata[49] + NET depth_tdata[49] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 222500 334260 ) N ;
    - depth_tdata[50] + NET depth_tdata[50] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 225000 334260 ) N ;
    - depth_tdata[51] + NET depth_tdata[51] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 227500 334260 ) N ;
    - depth_tdata[52] + NET depth_tdata[52] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 230000 334260 ) N ;
    - depth_tdata[53] + NET depth_tdata[53] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 232500 334260 ) N ;
    - depth_tdata[54] + NET depth_tdata[54] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 235000 334260 ) N ;
    - depth_tdata[55] + NET depth_tdata[55] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 237500 334260 ) N ;
    - depth_tdata[56] + NET depth_tdata[56] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 240000 334260 ) N ;
    - depth_tdata[57] + NET depth_tdata[57] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 242500 334260 ) N ;
    - depth_tdata[58] + NET depth_tdata[58] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 245000 334260 ) N ;
    - depth_tdata[59] + NET depth_tdata[59] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 247500 334260 ) N ;
    - depth_tdata[60] + NET depth_tdata[60] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 250000 334260 ) N ;
    - depth_tdata[61] + NET depth_tdata[61] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 252500 334260 ) N ;
    - depth_tdata[62] + NET depth_tdata[62] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 255000 334260 ) N ;
    - depth_tdata[63] + NET depth_tdata[63] + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 257500 334260 ) N ;
    - depth_tvalid + NET depth_tvalid + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 260000 334260 ) N ;
    - depth_tready + NET depth_tready + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 262500 334260 ) N ;
    - depth_tuser + NET depth_tuser + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 265000 334260 ) N ;
    - depth_tlast + NET depth_tlast + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 267500 334260 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 270000 334260 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 272500 334260 ) N ;
    - vis_tdata[0] + NET vis_tdata[0] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 275000 334260 ) N ;
    - vis_tdata[1] + NET vis_tdata[1] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 277500 334260 ) N ;
    - vis_tdata[2] + NET vis_tdata[2] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 280000 334260 ) N ;
    - vis_tdata[3] + NET vis_tdata[3] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 285000 334260 ) N ;
    - vis_tdata[4] + NET vis_tdata[4] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 282500 334260 ) N ;
    - vis_tdata[5] + NET vis_tdata[5] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 287500 334260 ) N ;
    - vis_tdata[6] + NET vis_tdata[6] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 290000 334260 ) N ;
    - vis_tdata[7] + NET vis_tdata[7] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 292500 334260 ) N ;
    - vis_tdata[8] + NET vis_tdata[8] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 295000 334260 ) N ;
    - vis_tdata[9] + NET vis_tdata[9] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 297500 334260 ) N ;
    - vis_tdata[10] + NET vis_tdata[10] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 300000 334260 ) N ;
    - vis_tdata[11] + NET vis_tdata[11] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 302500 334260 ) N ;
    - vis_tdata[12] + NET vis_tdata[12] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 305000 334260 ) N ;
    - vis_tdata[13] + NET vis_tdata[13] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 307500 334260 ) N ;
    - vis_tdata[14] + NET vis_tdata[14] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 310000 334260 ) N ;
    - vis_tdata[15] + NET vis_tdata[15] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 312500 334260 ) N ;
    - vis_tdata[16] + NET vis_tdata[16] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 315000 334260 ) N ;
    - vis_tdata[17] + NET vis_tdata[17] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 317500 334260 ) N ;
    - vis_tdata[18] + NET vis_tdata[18] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 320000 334260 ) N ;
    - vis_tdata[19] + NET vis_tdata[19] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 322500 334260 ) N ;
    - vis_tdata[20] + NET vis_tdata[20] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 325000 334260 ) N ;
    - vis_tdata[21] + NET vis_tdata[21] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 327500 334260 ) N ;
    - vis_tdata[22] + NET vis_tdata[22] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 330000 334260 ) N ;
    - vis_tdata[23] + NET vis_tdata[23] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 332500 334260 ) N ;
    - vis_tdata[24] + NET vis_tdata[24] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 335000 334260 ) N ;
    - vis_tdata[25] + NET vis_tdata[25] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 337500 334260 ) N ;
    - vis_tdata[26] + NET vis_tdata[26] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 340000 334260 ) N ;
    - vis_tdata[27] + NET vis_tdata[27] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 342500 334260 ) N ;
    - vis_tdata[28] + NET vis_tdata[28] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 345000 334260 ) N ;
    - vis_tdata[29] + NET vis_tdata[29] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 347500 334260 ) N ;
    - vis_tdata[30] + NET vis_tdata[30] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 350000 334260 ) N ;
    - vis_tdata[31] + NET vis_tdata[31] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 352500 334260 ) N ;
    - vis_tdata[32] + NET vis_tdata[32] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 355000 334260 ) N ;
    - vis_tdata[33] + NET vis_tdata[33] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 357500 334260 ) N ;
    - vis_tdata[34] + NET vis_tdata[34] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 360000 334260 ) N ;
    - vis_tdata[35] + NET vis_tdata[35] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 362500 334260 ) N ;
    - vis_tdata[36] + NET vis_tdata[36] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 365000 334260 ) N ;
    - vis_tdata[37] + NET vis_tdata[37] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 367500 334260 ) N ;
    - vis_tdata[38] + NET vis_tdata[38] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 370000 334260 ) N ;
    - vis_tdata[39] + NET vis_tdata[39] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 372500 334260 ) N ;
    - vis_tdata[40] + NET vis_tdata[40] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 375000 334260 ) N ;
    - vis_tdata[41] + NET vis_tdata[41] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 377500 334260 ) N ;
    - vis_tdata[42] + NET vis_tdata[42] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 380000 334260 ) N ;
    - vis_tdata[43] + NET vis_tdata[43] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 382500 334260 ) N ;
    - vis_tdata[44] + NET vis_tdata[44] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 385000 334260 ) N ;
    - vis_tdata[45] + NET vis_tdata[45] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 387500 334260 ) N ;
    - vis_tdata[46] + NET vis_tdata[46] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 390000 334260 ) N ;
    - vis_tdata[47] + NET vis_tdata[47] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 392500 334260 ) N ;
    - vis_tdata[48] + NET vis_tdata[48] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 395000 334260 ) N ;
    - vis_tdata[49] + NET vis_tdata[49] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 397500 334260 ) N ;
    - vis_tdata[50] + NET vis_tdata[50] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 400000 334260 ) N ;
    - vis_tdata[51] + NET vis_tdata[51] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 402500 334260 ) N ;
    - vis_tdata[52] + NET vis_tdata[52] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 405000 334260 ) N ;
    - vis_tdata[53] + NET vis_tdata[53] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 407500 334260 ) N ;
    - vis_tdata[54] + NET vis_tdata[54] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 410000 334260 ) N ;
    - vis_tdata[55] + NET vis_tdata[55] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 412500 334260 ) N ;
    - vis_tdata[56] + NET vis_tdata[56] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 415000 334260 ) N ;
    - vis_tdata[57] + NET vis_tdata[57] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 417500 334260 ) N ;
    - vis_tdata[58] + NET vis_tdata[58] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 420000 334260 ) N ;
    - vis_tdata[59] + NET vis_tdata[59] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 422500 334260 ) N ;
    - vis_tdata[60] + NET vis_tdata[60] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 425000 334260 ) N ;
    - vis_tdata[61] + NET vis_tdata[61] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 427500 334260 ) N ;
    - vis_tdata[62] + NET vis_tdata[62] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 430000 334260 ) N ;
    - vis_tdata[63] + NET vis_tdata[63] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 432500 334260 ) N ;
    - vis_tkeep[0] + NET vis_tkeep[0] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 435000 334260 ) N ;
    - vis_tkeep[1] + NET vis_tkeep[1] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 437500 334260 ) N ;
    - vis_tkeep[2] + NET vis_tkeep[2] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 440000 334260 ) N ;
    - vis_tkeep[3] + NET vis_tkeep[3] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 442500 334260 ) N ;
    - vis_tkeep[4] + NET vis_tkeep[4] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 445000 334260 ) N ;
    - vis_tkeep[5] + NET vis_tkeep[5] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 447500 334260 ) N ;
    - vis_tkeep[6] + NET vis_tkeep[6] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 450000 334260 ) N ;
    - vis_tkeep[7] + NET vis_tkeep[7] + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 452500 334260 ) N ;
    - vis_tvalid + NET vis_tvalid + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 455000 334260 ) N ;
    - vis_tready + NET vis_tready + DIRECTION INPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 457500 334260 ) N ;
    - vis_tlast + NET vis_tlast + DIRECTION OUTPUT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 460000 334260 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - apb_presetn + NET apb_presetn + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5900 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 6800 0 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7700 0 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 8600 0 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9500 0 ) N ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10400 0 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 11300 0 ) N ;
    - apb_paddr[3] + NET apb_paddr[3] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12200 0 ) N ;
    - apb_paddr[4] + NET apb_paddr[4] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 13100 0 ) N ;
    - apb_paddr[5] + NET apb_paddr[5] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
    - apb_paddr[6] + NET apb_paddr[6] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14900 0 ) N ;
    - apb_paddr[7] + NET apb_paddr[7] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15800 0 ) N ;
    - apb_paddr[8] + NET apb_paddr[8] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16700 0 ) N ;
    - apb_paddr[9] + NET apb_paddr[9] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 17600 0 ) N ;
    - apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 18500 0 ) N ;
    - apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 19400 0 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20300 0 ) N ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 21200 0 ) N ;
    - apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 22100 0 ) N ;
    - apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 23000 0 ) N ;
    - apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 23900 0 ) N ;
    - apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 24800 0 ) N ;
    - apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 25700 0 ) N ;
    - apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 26600 0 ) N ;
    - apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 27500 0 ) N ;
    - apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 28400 0 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 29300 0 ) N ;
    - apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30200 0 ) N ;
    - apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 31100 0 ) N ;
    - apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
    - apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32900 0 ) N ;
    - apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 33800 0 ) N ;
    - apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 34700 0 ) N ;
    - apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 35600 0 ) N ;
    - apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 36500 0 ) N ;
    - apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 37400 0 ) N ;
    - apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 38300 0 ) N ;
    - apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39200 0 ) N ;
    - apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40100 0 ) N ;
    - apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 41000 0 ) N ;
    - apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 41900 0 ) N ;
    - apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 42800 0 ) N ;
    - apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 43700 0 ) N ;
    - apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 44600 0 ) N ;
    - apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 45500 0 ) N ;
    - apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 46400 0 ) N ;
    - apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 47300 0 ) N ;
    - apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 48200 0 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 49100 0 ) N ;
    - apb_prdata[1] + NET apb_prdata[1] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
    - apb_prdata[2] + NET apb_prdata[2] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50900 0 ) N ;
    - apb_prdata[3] + NET apb_prdata[3] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 51800 0 ) N ;
    - apb_prdata[4] + NET apb_prdata[4] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 52700 0 ) N ;
    - apb_prdata[5] + NET apb_prdata[5] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 53600 0 ) N ;
    - apb_prdata[6] + NET apb_prdata[6] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 54500 0 ) N ;
    - apb_prdata[7] + NET apb_prdata[7] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 55400 0 ) N ;
    - apb_prdata[8] + NET apb_prdata[8] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 56300 0 ) N ;
    - apb_prdata[9] + NET apb_prdata[9] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 57200 0 ) N ;
    - apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 58100 0 ) N ;
    - apb_prdata[11] + NET apb_prdata[11] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59000 0 ) N ;
    - apb_prdata[12] + NET apb_prdata[12] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 59900 0 ) N ;
    - apb_prdata[13] + NET apb_prdata[13] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60800 0 ) N ;
    - apb_prdata[14] + NET apb_prdata[14] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 61700 0 ) N ;
    - apb_prdata[15] + NET apb_prdata[15] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 62600 0 ) N ;
    - apb_prdata[16] + NET apb_prdata[16] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 63500 0 ) N ;
    - apb_prdata[17] + NET apb_prdata[17] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 64400 0 ) N ;
    - apb_prdata[18] + NET apb_prdata[18] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 65300 0 ) N ;
    - apb_prdata[19] + NET apb_prdata[19] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 66200 0 ) N ;
    - apb_prdata[20] + NET apb_prdata[20] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 67100 0 ) N ;
    - apb_prdata[21] + NET apb_prdata[21] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 68000 0 ) N ;
    - apb_prdata[22] + NET apb_prdata[22] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 68900 0 ) N ;
    - apb_prdata[23] + NET apb_prdata[23] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 69800 0 ) N ;
    - apb_prdata[24] + NET apb_prdata[24] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 70700 0 ) N ;
    - apb_prdata[25] + NET apb_prdata[25] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 71600 0 ) N ;
    - apb_prdata[26] + NET apb_prdata[26] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 72500 0 ) N ;
    - apb_prdata[27] + NET apb_prdata[27] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 73400 0 ) N ;
    - apb_prdata[28] + NET apb_prdata[28] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 74300 0 ) N ;
    - apb_prdata[29] + NET apb_prdata[29] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 75200 0 ) N ;
    - apb_prdata[30] + NET apb_prdata[30] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 76100 0 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 77000 0 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 77900 0 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 78800 0 ) N ;
    - tck + NET tck + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 79700 0 ) N ;
    - trst_n + NET trst_n + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 80600 0 ) N ;
    - tms + NET tms + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 81500 0 ) N ;
    - tdi + NET tdi + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 82400 0 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 83300 334260 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 84200 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 85100 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 86900 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 87800 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 88700 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 89600 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 90500 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 91400 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 92300 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 93200 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 94100 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 95000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 95900 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 96800 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 97700 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 98600 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99500 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100400 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 101300 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 102200 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 103100 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 104000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 104900 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 105800 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 106700 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 107600 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 108500 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 109400 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 110300 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 111200 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 112100 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 113000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 113900 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 114800 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 115700 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 116600 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 117500 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 118400 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 119300 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 120200 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 121100 0 ) N ;
END PINS
END DESIGN
