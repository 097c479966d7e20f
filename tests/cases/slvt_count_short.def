# Bad input for scripts/check_slvt.py: COMPONENTS 4 declared and 3 listed, as in a cut-off file.
# Expect: FAIL run
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - u_c INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
