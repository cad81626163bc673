# ============================================================================
# bump_sources_no_m7.def
# Supply straps with no M7 strap of VSS
# ============================================================================

# One VDD and one VSS bump of the lattice overlap this 80 um by 54 um core.
# VSS has an M6 strap only, so its bump has no crossing under it.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bump_sources_no_m7 ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 84320 58320 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1482 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 56160 FS DO 1482 BY 1 STEP 54 0 ;

SPECIALNETS 2 ;
- VDD
  + ROUTED M7 544 + SHAPE STRIPE ( 10200 2160 ) ( 10200 56430 )
    NEW M7 544 + SHAPE STRIPE ( 13272 2160 ) ( 13272 56430 )
    NEW M7 544 + SHAPE STRIPE ( 50136 2160 ) ( 50136 56430 )
    NEW M6 544 + SHAPE STRIPE ( 2160 30720 ) ( 82188 30720 )
  + USE POWER ;
- VSS
  + ROUTED M6 544 + SHAPE STRIPE ( 2160 33792 ) ( 82188 33792 )
  + USE GROUND ;
END SPECIALNETS

END DESIGN
