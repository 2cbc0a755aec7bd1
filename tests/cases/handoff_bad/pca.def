VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - spare_000_aoi0 AOI21x1_ASAP7_75t_L + FIXED ( 10584 9720 ) N ;
    - spare_000_aoi220 AOI22x1_ASAP7_75t_L + FIXED ( 10044 9720 ) N ;
    - spare_000_buf0 BUFx4f_ASAP7_75t_L + FIXED ( 10476 9450 ) FS ;
    - spare_000_ff0 DFFHQNx1_ASAP7_75t_L + FIXED ( 9396 9450 ) FS ;
    - spare_000_inv0 INVx2_ASAP7_75t_L + FIXED ( 11664 9720 ) N ;
    - spare_000_inv1 INVx2_ASAP7_75t_L + FIXED ( 11880 9720 ) N ;
    - spare_000_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 11016 9720 ) N ;
    - spare_000_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 11340 9450 ) FS ;
    - spare_000_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 11340 9720 ) N ;
    - spare_000_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 11664 9450 ) FS ;
    - spare_000_oai0 OAI21x1_ASAP7_75t_L + FIXED ( 10908 9450 ) FS ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + FIXED ( 11988 9450 ) FS ;
    - spare_000_xnor0 XNOR2x1_ASAP7_75t_L + FIXED ( 9396 9720 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 2800 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + FIXED ( 12800 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10020 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11460 42 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4020 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 3000 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5460 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 6900 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( spare_000_ff0 CLK ) + USE CLOCK ;
    - spare_000_lo ( spare_000_inv1 A ) ( spare_000_inv0 A ) ( spare_000_nor0 B ) ( spare_000_nor0 A ) ( spare_000_nand0 B ) ( spare_000_nand0 A ) ( spare_000_aoi0 B )
      ( spare_000_aoi0 A2 ) ( spare_000_aoi0 A1 ) ( spare_000_aoi220 B2 ) ( spare_000_aoi220 B1 ) ( spare_000_aoi220 A2 ) ( spare_000_aoi220 A1 ) ( spare_000_xnor0 A ) ( spare_000_xnor0 B )
      ( spare_000_tie L ) ( spare_000_nor1 A ) ( spare_000_nand1 B ) ( spare_000_nand1 A ) ( spare_000_oai0 B ) ( spare_000_oai0 A2 ) ( spare_000_oai0 A1 )
      ( spare_000_buf0 A ) ( spare_000_ff0 D ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( spare_000_nor1 B ) + USE SIGNAL ;
END NETS
END DESIGN
