# Good input for scripts/check_slvt.py: 7 SLVT of 20 standard cells (35.0%, at the limit).
# Counting the SLVT taps, fillers and decaps would take it over 35%.
# Expect: PASS slvt
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 26 ;
    - u_sl_0 FAx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_sl_1 INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_sl_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_sl_3 AO21x1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_sl_4 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_sl_5 OR2x2_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - u_sl_6 XOR2xp5_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - u_lvt_7 INVx1_ASAP7_75t_L + PLACED ( 3780 270 ) N ;
    - u_lvt_8 INVx2_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - u_lvt_9 AND2x2_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
    - u_lvt_10 AO32x1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - u_lvt_11 SDFHx1_ASAP7_75t_L + PLACED ( 5940 270 ) N ;
    - u_lvt_12 SDFHx1_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
    - u_lvt_13 BUFx4_ASAP7_75t_L + PLACED ( 7020 270 ) N ;
    - u_lvt_14 OA21x2_ASAP7_75t_L + PLACED ( 7560 270 ) N ;
    - u_lvt_15 NOR2xp33_ASAP7_75t_L + PLACED ( 8100 270 ) N ;
    - u_lvt_16 TIELOx1_ASAP7_75t_L + PLACED ( 8640 270 ) N ;
    - u_lvt_17 OAI22xp5_ASAP7_75t_L + PLACED ( 9180 270 ) N ;
    - u_rvt_18 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_sram_19 INVx1_ASAP7_75t_SRAM
      + PLACED ( 540 540 ) FS ;
    - PHY_20 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 10800 810 ) N ;
    - PHY_21 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + FIXED ( 11340 810 ) N ;
    - PHY_22 FILLER_ASAP7_75t_SL + SOURCE DIST + FIXED ( 11880 810 ) N ;
    - PHY_23 DECAPx2_ASAP7_75t_SL + SOURCE DIST + FIXED ( 12420 810 ) N ;
    - PHY_24 TAPCELL_WITH_FILLER_ASAP7_75t_SL + SOURCE DIST + FIXED ( 12960 810 ) N ;
    - u_store/u_macro fakeram_256x128 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
