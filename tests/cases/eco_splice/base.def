VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * ) ;
    - b ( u2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
