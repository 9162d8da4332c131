VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN masks_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via8_9_case + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 + ENCLOSURE 0 39 39 20 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 4 ;
    - driver INVx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - reader NAND2x1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
    - spare_c00_0 NAND2x1_ASAP7_75t_L + PLACED ( 12096 2430 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 2322 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 10000 5000 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 2412 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 1000 ) ( 10000 9000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 5000 ) ( 19000 5000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 5000 ) via8_9_case ;
END SPECIALNETS
NETS 2 ;
    - in ( PIN in ) ( driver A ) + USE SIGNAL
      + ROUTED M4 ( 100 2412 ) ( 2268 * )
      NEW M3 ( 2268 2412 ) VIA34
      NEW M2 ( 2268 2412 ) VIA23
      NEW M1 ( 2268 2412 ) VIA12 ;
END NETS
END DESIGN
