VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_a BUFx2_ASAP7_75t_R + PLACED ( 4000 4320 ) N ;
    - u_b BUFx2_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 20000 8640 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 4320 ) ( 40000 4320 ) ;
END SPECIALNETS
NETS 2 ;
    - n_ab ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 4500 4600 ) ( 12500 * ) ;
    - n_bc ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 12600 4600 ) ( 16000 * ) VIA23
      NEW M3 ( 16000 4600 ) ( * 8900 ) ;
END NETS
END DESIGN
