VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jilin_irx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 86508 0 ) ( 86508 99900 ) ( 0 99900 ) ( 0 250020 ) ( 247104 250020 ) ( 247104 0 ) ;
COMPONENTS 13 ;
    - u_bank0/g_macro\[0\].u_sram/u_macro fakeram_256x128 + FIXED ( 89894 1080 ) S ;
    - u_bank0/g_macro\[1\].u_sram/u_macro fakeram_256x128 + FIXED ( 118614 1080 ) FS ;
    - u_bank1/g_macro\[0\].u_sram/u_macro fakeram_256x128 + FIXED ( 143334 1080 ) S ;
    - u_bank1/g_macro\[1\].u_sram/u_macro fakeram_256x128 + FIXED ( 172054 1080 ) FS ;
    - u_bank2/g_macro\[0\].u_sram/u_macro fakeram_256x128 + FIXED ( 89894 164976 ) N ;
    - u_bank2/g_macro\[1\].u_sram/u_macro fakeram_256x128 + FIXED ( 118614 164976 ) N ;
    - u_bank3/g_macro\[0\].u_sram/u_macro fakeram_256x128 + FIXED ( 143334 164976 ) FN ;
    - u_bank3/g_macro\[1\].u_sram/u_macro fakeram_256x128 + FIXED ( 172054 164976 ) N ;
    - u_table/u_port0/u_macro fakeram7_256x256 + FIXED ( 212774 1104 ) N ;
    - u_table/u_port1/u_macro fakeram7_256x256 + FIXED ( 212774 164976 ) N ;
    - u_packer/first_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 90018 100980 ) N ;
    - u_packer/valid_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 90558 101250 ) FS ;
    - u_packer/data_buffer BUFx2_ASAP7_75t_R + PLACED ( 40014 50004 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85008 99900 ) N ;
    - afe_valid + NET afe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 250020 ) N ;
    - bin_valid + NET bin_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 247104 125010 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 250020 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 250020 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 120000 249020 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -1000 ) ( 272 1000 )
        + FIXED ( 130000 249020 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ;
    - afe_valid ( PIN afe_valid ) ;
    - bin_valid ( PIN bin_valid ) ;
    - ahb_hsel ( PIN ahb_hsel ) ;
    - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
