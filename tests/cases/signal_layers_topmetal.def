VERSION 5.8 ;
DESIGN ijroc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2900000 2900000 ) ;
NETS 2 ;
    - net_low ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * )
      NEW Metal5 ( 5000 1000 ) ( * 9000 ) ;
    - net_high ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 2000 ) ( 5000 * )
      NEW TopMetal1 ( 5000 2000 ) ( * 90000 ) ;
END NETS
END DESIGN
