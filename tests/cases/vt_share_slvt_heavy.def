VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apolda_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_sram fakeram7_256x32 + FIXED ( 10000 2000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 4752 1080 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 4968 1080 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 5292 1080 ) N ;
    - u_fa_0 FAx1_ASAP7_75t_SL + PLACED ( 5616 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 6588 1080 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 6912 1080 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_L + PLACED ( 7236 1080 ) N ;
END COMPONENTS
END DESIGN
