VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hed_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - logic_nand NAND2x1_ASAP7_75t_L + PLACED ( 8100 1350 ) FS ;
    - logic_inverter INVx1_ASAP7_75t_L + PLACED ( 8424 1350 ) FS ;
    - spare_0_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_0_inverter_0 INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_L + PLACED ( 5562 1080 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_L + PLACED ( 5886 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 6426 1080 ) N ;
    - spare_0_oai OAI22x1_ASAP7_75t_L + PLACED ( 6588 1080 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - spare_0_mux AO22x1_ASAP7_75t_L + PLACED ( 7452 1080 ) N ;
    - spare_0_inverter_1 INVx1_ASAP7_75t_L + PLACED ( 7938 1080 ) N ;
    - spare_0_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
    - spare_1_nand NAND2x1_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + PLACED ( 12324 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( spare_0_flop_0 CLK ) + USE CLOCK ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_flop_0 D ) ( spare_0_nand A ) ( spare_0_nand B )
      ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) ( spare_0_oai A1 ) ( spare_0_oai A2 )
      ( spare_0_oai B1 ) ( spare_0_oai B2 ) ( spare_0_nor A ) ( spare_0_nor B ) ( spare_0_mux A1 ) ( spare_0_mux A2 )
      ( spare_0_mux B1 ) ( spare_0_mux B2 ) ( spare_0_inverter_1 A ) ( spare_0_flop_1 CLK ) ( spare_0_flop_1 D ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( logic_nand A ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_nand A ) ( spare_1_nand B ) ( logic_inverter A ) + USE SIGNAL ;
    - spare_0_nand_out ( spare_0_nand Y ) ( logic_nand B ) + USE SIGNAL ;
END NETS
END DESIGN
