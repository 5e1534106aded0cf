# Bad power grid for the current density check: VDD rail over its Metal1 limit next to a 2 x 3 via array
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bbrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 1 ;
    - via1_2x3 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 2 3  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1000 10000 ) ( 39000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 20000 5000 ) ( 20000 12000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2x3 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 1000 13780 ) ( 39000 13780 )
      NEW Metal2 2000 + SHAPE STRIPE ( 30000 12000 ) ( 30000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 30000 13780 ) via1_2x3 ;
END SPECIALNETS
END DESIGN
