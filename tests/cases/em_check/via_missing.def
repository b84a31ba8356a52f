VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

VIAS 2 ;
    - via4_5_2810_2000_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 4 6  ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 470 420  + ROWCOL 1 2  ;
END VIAS

COMPONENTS 2 ;
    - u_low sg13g2_buf_4 + PLACED ( 4800 3780 ) FS ;
    - u_high sg13g2_buf_4 + PLACED ( 4800 7560 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( 20000 11340 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 20000 7560 )
      NEW Metal4 2810 + SHAPE STRIPE ( 10000 1000 ) ( 10000 19000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 1000 12000 ) ( 19000 12000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 10070 1000 ) ( 10070 19000 )
      NEW Metal4 0 + SHAPE STRIPE ( 10000 12000 ) via4_5_2810_2000_4_6_480_480 ;
END SPECIALNETS

END DESIGN
