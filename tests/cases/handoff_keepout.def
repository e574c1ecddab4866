VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 8000 6000 ) ( 12000 10000 ) ;
    - LAYER M2 RECT ( 8000 6000 ) ( 12000 10000 ) ;
    - LAYER M3 RECT ( 8000 6000 ) ( 12000 10000 ) ;
    - PLACEMENT RECT ( 8000 6000 ) ( 12000 10000 ) ;
    - PLACEMENT + PARTIAL 30.0 RECT ( 2000 2000 ) ( 6000 4000 ) ;
END BLOCKAGES
END DESIGN
