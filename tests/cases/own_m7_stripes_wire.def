VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 6000 ) ;
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 1000 0 ) ( 3000 6000 ) ;
END BLOCKAGES
NETS 1 ;
    - crossing
      + ROUTED M7 ( 2000 500 ) ( * 5500 ) ;
END NETS
END DESIGN
