VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 6000 ) ;
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 1000 0 ) ( 3000 6000 ) ;
END BLOCKAGES
END DESIGN
