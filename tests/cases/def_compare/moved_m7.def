VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u1 A ) ( u2 Y )
      + ROUTED M2 ( 1000 1200 ) ( 5000 * )
      NEW M3 ( 5000 1200 ) ( * 3000 ) ;
    - n2 ( u1 Y ) ( u2 A )
      + ROUTED M7 ( 1200 4000 ) ( 5200 * ) ;
END NETS
END DESIGN
