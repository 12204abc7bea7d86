# ----------------------------------------------------------------------
# oba_slice.def    Routed slice whose cells are mostly SLVT
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oba_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102978 201690 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1839 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 10000 2160 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 12000 2160 ) N ;
    - cell_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 14000 2160 ) N ;
    - cell_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - cell_4 FILLER_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
END COMPONENTS
END DESIGN
