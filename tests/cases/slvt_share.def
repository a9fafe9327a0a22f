# Placed block whose SLVT share is 40% of its 20 logic cells. The ten taps
# and the macro must be left out: counted, they would bring the share
# under 35%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 31 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 3240 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 4320 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 5400 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 6480 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 7560 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 8640 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 9720 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 10800 ) N ;
    - u_ram fakeram7_64x28 + FIXED ( 10000 10000 ) N ;
    - u_fast_0 INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_fast_1 INVx2_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - u_fast_2 INVx2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_fast_3 INVx2_ASAP7_75t_SL + PLACED ( 4500 1080 ) N ;
    - u_fast_4 INVx2_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_fast_5 INVx2_ASAP7_75t_SL + PLACED ( 5500 1080 ) N ;
    - u_fast_6 INVx2_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_fast_7 INVx2_ASAP7_75t_SL + PLACED ( 6500 1080 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - u_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3500 2160 ) FS ;
    - u_nand_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4000 2160 ) FS ;
    - u_nand_3 NAND2xp5_ASAP7_75t_R + PLACED ( 4500 2160 ) FS ;
    - u_nand_4 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 2160 ) FS ;
    - u_nand_5 NAND2xp5_ASAP7_75t_R + PLACED ( 5500 2160 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3000 3240 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4500 3240 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 3240 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 7500 3240 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 9000 3240 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 10500 3240 ) N ;
END COMPONENTS
END DESIGN
