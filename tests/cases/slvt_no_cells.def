# Bad input for scripts/check_slvt.py: taps, fillers and a macro but no standard cell.
# Expect: FAIL slvt
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - PHY_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 0 ) N ;
    - PHY_2 DECAPx4_ASAP7_75t_SL + SOURCE DIST + FIXED ( 1080 0 ) N ;
    - u_store/u_macro fakeram_256x128 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
