# fails: ir_sources
# run: ir-sources MEASURE_DEF=tests/cases/measure/ir_sources_no_straps.def
# says: VDD has no upright TopMetal1 strap

# a grid left at Metal5, with no TopMetal1 straps to feed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pierrot_fbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 300 BY 1 STEP 480 0 ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 20000 7560 ) ( 20000 190000 ) ;
    - VSS + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 60000 7560 ) ( 60000 190000 ) ;
END SPECIALNETS
END DESIGN
