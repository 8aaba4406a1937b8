# ECO change check case: u_b removed, u_a moved, the spare flop renamed, n1 rerouted on M6
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_frame_done SDFHx1_ASAP7_75t_R + FIXED ( 4320 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_frame_done D ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 2300 * )
      NEW M6 ( 2300 1200 ) ( 4400 * ) ;
    - n2 ( u_frame_done QN ) + USE SIGNAL
      + ROUTED M2 ( 2400 1200 ) ( 3000 * ) ;
END NETS
END DESIGN
