VERSION 5.8 ;
DESIGN bad_layers ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- net_low ( u_a X ) ( u_b A )
  + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 )
  NEW Metal3 ( 1000 5000 ) ( 9000 * ) ;
- net_high ( u_c X ) ( u_d A )
  + ROUTED Metal4 ( 2000 2000 ) ( 2000 8000 )
  NEW TopMetal1 ( 2000 8000 ) ( 12000 * ) ;
END NETS
END DESIGN
