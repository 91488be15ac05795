VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jilin_irx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 87750 0 ) ( 87750 99900 ) ( 0 99900 ) ( 0 250020 ) ( 250668 250020 ) ( 250668 0 ) ;
COMPONENTS 10 ;
    - u_bank0/u_macro fakeram_256x128 + FIXED ( 89894 1080 ) S ;
    - PHY_EDGE_ROW_0_Left TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 88830 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 90018 100710 ) N ;
    - u_packer/first_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 90018 100980 ) N ;
    - u_packer/valid_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 90558 101250 ) FS ;
    - u_packer/sum_0 FAx1_ASAP7_75t_SL + PLACED ( 91098 101250 ) FS ;
    - u_packer/sum_1 FAx1_ASAP7_75t_SL
      + PLACED ( 91638 101250 ) FS ;
    - u_packer/carry_0 NAND2xp5_ASAP7_75t_R + PLACED ( 92178 101250 ) FS ;
    - u_packer/carry_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 92718 101250 ) FS ;
    - u_packer/data_buffer BUFx2_ASAP7_75t_R + PLACED ( 40014 50004 ) N ;
END COMPONENTS
END DESIGN
