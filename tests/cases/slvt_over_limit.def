# Bad input for scripts/check_slvt.py: 8 SLVT of 22 standard cells (36.4%).
# Counting the taps, fillers, decaps or the macro would bring it under 35%.
# Expect: FAIL slvt
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 31 ;
    - u_sl_0 FAx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_sl_1 INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_sl_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_sl_3 AO21x1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_sl_4 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_sl_5 OR2x2_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - u_sl_6 XOR2xp5_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_sl_7 MAJx2_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
    - u_lvt_8 INVx1_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - u_lvt_9 INVx2_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
    - u_lvt_10 AND2x2_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - u_lvt_11 AO32x1_ASAP7_75t_L + PLACED ( 5940 270 ) N ;
    - u_lvt_12 SDFHx1_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
    - u_lvt_13 SDFHx1_ASAP7_75t_L + PLACED ( 7020 270 ) N ;
    - u_lvt_14 BUFx4_ASAP7_75t_L + PLACED ( 7560 270 ) N ;
    - u_lvt_15 OA21x2_ASAP7_75t_L + PLACED ( 8100 270 ) N ;
    - u_lvt_16 NOR2xp33_ASAP7_75t_L + PLACED ( 8640 270 ) N ;
    - u_lvt_17 TIELOx1_ASAP7_75t_L + PLACED ( 9180 270 ) N ;
    - u_lvt_18 OAI22xp5_ASAP7_75t_L + PLACED ( 9720 270 ) N ;
    - u_lvt_19 FAx1_ASAP7_75t_L + PLACED ( 10260 270 ) N ;
    - u_rvt_20 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_rvt_21 INVx1_ASAP7_75t_R
      + PLACED ( 540 540 ) FS ;
    - PHY_22 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 11880 810 ) N ;
    - PHY_23 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 12420 810 ) N ;
    - PHY_24 TAPCELL_WITH_FILLER_ASAP7_75t_R + SOURCE DIST + FIXED ( 12960 810 ) N ;
    - PHY_25 FILLERxp5_ASAP7_75t_L + SOURCE DIST + FIXED ( 13500 810 ) N ;
    - PHY_26 FILLER_ASAP7_75t_R + SOURCE DIST + FIXED ( 14040 810 ) N ;
    - PHY_27 DECAPx2_ASAP7_75t_L + SOURCE DIST + FIXED ( 14580 810 ) N ;
    - PHY_28 DECAPx10_ASAP7_75t_R + SOURCE DIST + FIXED ( 15120 810 ) N ;
    - PHY_29 DECAPx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 15660 810 ) N ;
    - u_store/u_macro fakeram_256x128 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
