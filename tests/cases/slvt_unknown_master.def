# Bad input for scripts/check_slvt.py: a master with no flavour suffix.
# Expect: FAIL masters
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx1 + PLACED ( 540 0 ) N ;
    - u_c INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
