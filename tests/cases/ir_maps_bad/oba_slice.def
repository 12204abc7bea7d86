# ----------------------------------------------------------------------
# oba_slice.def    Small slice outline for the IR map check
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oba_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 80000 ) ;
COMPONENTS 2 ;
    - u_bank fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 25000 40000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
