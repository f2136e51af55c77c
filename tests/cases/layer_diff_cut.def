VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - case_via2 + VIARULE M2M3_PR + CUTSIZE 200 200 + LAYERS met2 via2 met3 + CUTSPACING 200 200 + ENCLOSURE 40 85 65 65 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 1000 0 ) ( 1000 20000 )
      NEW met5 1600 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) ;
END SPECIALNETS
NETS 3 ;
    - kept ( PIN kept ) + USE SIGNAL
      + ROUTED met2 ( 1000 1000 ) ( 1000 8000 ) ;
    - moved ( PIN moved ) + USE SIGNAL
      + ROUTED met2 ( 2000 1000 ) ( 2000 5000 ) case_via2
      NEW met3 ( 2000 5000 ) ( 6000 5000 ) ;
END NETS
END DESIGN
