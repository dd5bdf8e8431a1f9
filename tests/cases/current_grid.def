VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 -20000 ) ( 100000 20000 ) ;
VIAS 5 ;
    - via1_2_1640_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via2_3_1640_440_1_4_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via3_4_1640_440_1_4_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 4  ;
    - via4_5_1640_440_1_4_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 4  ;
    - via5_6_2200_3000_1_2_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 470 100 420 450  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW Metal5 2200 + SHAPE STRIPE ( 50000 -20000 ) ( 50000 20000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 10000 ) via5_6_2200_3000_1_2_840_840
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 0 ) via4_5_1640_440_1_4_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 0 ) via3_4_1640_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 0 ) via2_3_1640_440_1_4_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 50000 0 ) via1_2_1640_440_1_4_410_410 ;
END SPECIALNETS
END DESIGN
