VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 20088 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - held_q DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - shift_q SDFHx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
END COMPONENTS
PINS 5 ;
    - hdr_in_data[0] + NET hdr_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 20053 10020 ) N ;
    - hdr_out_data[0] + NET hdr_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 20053 10020 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 8004 35 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 9012 35 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 10020 35 ) N ;
END PINS
NETS 5 ;
    - hdr_in_data[0] ( PIN hdr_in_data[0] ) ( held_q D ) + USE SIGNAL ;
    - hdr_out_data[0] ( PIN hdr_out_data[0] ) ( shift_q QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( shift_q SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( shift_q SI ) + USE SIGNAL ;
    - held ( held_q QN ) ( shift_q D ) + USE SIGNAL ;
END NETS
END DESIGN
