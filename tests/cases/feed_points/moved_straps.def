VERSION 5.8 ;
DESIGN cowes_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 342954 230040 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20160 2151 ) ( 20160 227889 )
      NEW M9 1600 + SHAPE STRIPE ( 180160 2151 ) ( 180160 227889 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 30160 2151 ) ( 30160 227889 )
      NEW M9 1600 + SHAPE STRIPE ( 190160 2151 ) ( 190160 227889 ) ;
END SPECIALNETS
END DESIGN
