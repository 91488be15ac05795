VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jilin_irx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 87750 0 ) ( 87750 99900 ) ( 0 99900 ) ( 0 250020 ) ( 250668 250020 ) ( 250668 0 ) ;
COMPONENTS 2 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 90018 100980 ) N ;
    - rst$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90558 101250 ) FS ;
END COMPONENTS
END DESIGN
