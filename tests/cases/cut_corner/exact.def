VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cut_corner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
GCELLGRID X 0 DO 11 STEP 216 ;
GCELLGRID Y 0 DO 11 STEP 216 ;
SPECIALNETS 1 ;
    - held
      + SHAPE STRIPE + RECT M2 ( 100 991 ) ( 400 1009 ) ;
END SPECIALNETS
NETS 1 ;
    - routed
      + ROUTED M2 ( 414 1036 ) ( 700 1036 ) ;
END NETS
END DESIGN
