# ECO change check case: the layout before a change
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_0_1 SDFHx1_ASAP7_75t_R + FIXED ( 4320 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 2300 * )
      NEW M3 ( 2300 1200 ) ( * 3000 ) VIA23 ;
    - n2 ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 2400 1200 ) ( 3000 * ) ;
END NETS
END DESIGN
