VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160002 862920 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 862920 )
  NEW M9 1600 + SHAPE STRIPE ( 23700 0 ) ( 23700 862920 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 7400 0 ) ( 7400 862920 )
  NEW M9 1600 + SHAPE STRIPE ( 26300 0 ) ( 26300 862920 ) ;
END SPECIALNETS
NETS 1 ;
- hdr_in_valid ( PIN hdr_in_valid ) ( u_input/r_valid_reg D )
  + ROUTED M4 ( 0 431460 ) ( 30000 * ) ;
END NETS
END DESIGN
