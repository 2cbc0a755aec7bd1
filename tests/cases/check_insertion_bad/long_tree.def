VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pca_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
COMPONENTS 27 ;
- u_clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
- u_clock_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 12160 10260 ) N ;
- u_clock_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 14320 10260 ) N ;
- u_clock_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 16480 10260 ) N ;
- u_clock_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 18640 10260 ) N ;
- u_clock_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 20800 10260 ) N ;
- u_clock_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 22960 10260 ) N ;
- u_clock_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 25120 10260 ) N ;
- u_clock_buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 27280 10260 ) N ;
- u_clock_buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 29440 10260 ) N ;
- u_clock_buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 31600 10260 ) N ;
- u_clock_buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 33760 10260 ) N ;
- u_clock_buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 35920 10260 ) N ;
- u_clock_buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 38080 10260 ) N ;
- u_clock_buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 40240 10260 ) N ;
- u_clock_buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 42400 10260 ) N ;
- u_clock_buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 44560 10260 ) N ;
- u_clock_buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 46720 10260 ) N ;
- u_clock_buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 48880 10260 ) N ;
- u_clock_buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 51040 10260 ) N ;
- u_clock_buffer_20 BUFx2_ASAP7_75t_R + PLACED ( 53200 10260 ) N ;
- u_clock_buffer_21 BUFx2_ASAP7_75t_R + PLACED ( 55360 10260 ) N ;
- u_clock_buffer_22 BUFx2_ASAP7_75t_R + PLACED ( 57520 10260 ) N ;
- u_clock_buffer_23 BUFx2_ASAP7_75t_R + PLACED ( 59680 10260 ) N ;
- u_core_register DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 10260 ) N ;
- u_host_register DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 40230 ) N ;
- u_sram fakeram_256x64 + PLACED ( 80000 10260 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- hclk + NET hclk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 26 ;
- clk ( PIN clk ) ( u_clock_buffer_0 A ) + USE CLOCK ;
- clock_0 ( u_clock_buffer_0 Y ) ( u_clock_buffer_1 A ) + USE CLOCK ;
- clock_1 ( u_clock_buffer_1 Y ) ( u_clock_buffer_2 A ) + USE CLOCK ;
- clock_2 ( u_clock_buffer_2 Y ) ( u_clock_buffer_3 A ) + USE CLOCK ;
- clock_3 ( u_clock_buffer_3 Y ) ( u_clock_buffer_4 A ) + USE CLOCK ;
- clock_4 ( u_clock_buffer_4 Y ) ( u_clock_buffer_5 A ) + USE CLOCK ;
- clock_5 ( u_clock_buffer_5 Y ) ( u_clock_buffer_6 A ) + USE CLOCK ;
- clock_6 ( u_clock_buffer_6 Y ) ( u_clock_buffer_7 A ) + USE CLOCK ;
- clock_7 ( u_clock_buffer_7 Y ) ( u_clock_buffer_8 A ) + USE CLOCK ;
- clock_8 ( u_clock_buffer_8 Y ) ( u_clock_buffer_9 A ) + USE CLOCK ;
- clock_9 ( u_clock_buffer_9 Y ) ( u_clock_buffer_10 A ) + USE CLOCK ;
- clock_10 ( u_clock_buffer_10 Y ) ( u_clock_buffer_11 A ) + USE CLOCK ;
- clock_11 ( u_clock_buffer_11 Y ) ( u_clock_buffer_12 A ) + USE CLOCK ;
- clock_12 ( u_clock_buffer_12 Y ) ( u_clock_buffer_13 A ) + USE CLOCK ;
- clock_13 ( u_clock_buffer_13 Y ) ( u_clock_buffer_14 A ) + USE CLOCK ;
- clock_14 ( u_clock_buffer_14 Y ) ( u_clock_buffer_15 A ) + USE CLOCK ;
- clock_15 ( u_clock_buffer_15 Y ) ( u_clock_buffer_16 A ) + USE CLOCK ;
- clock_16 ( u_clock_buffer_16 Y ) ( u_clock_buffer_17 A ) + USE CLOCK ;
- clock_17 ( u_clock_buffer_17 Y ) ( u_clock_buffer_18 A ) + USE CLOCK ;
- clock_18 ( u_clock_buffer_18 Y ) ( u_clock_buffer_19 A ) + USE CLOCK ;
- clock_19 ( u_clock_buffer_19 Y ) ( u_clock_buffer_20 A ) + USE CLOCK ;
- clock_20 ( u_clock_buffer_20 Y ) ( u_clock_buffer_21 A ) + USE CLOCK ;
- clock_21 ( u_clock_buffer_21 Y ) ( u_clock_buffer_22 A ) + USE CLOCK ;
- clock_22 ( u_clock_buffer_22 Y ) ( u_clock_buffer_23 A ) + USE CLOCK ;
- clock_23 ( u_clock_buffer_23 Y ) ( u_core_register CLK ) ( u_sram clk ) + USE CLOCK ;
- hclk ( PIN hclk ) ( u_host_register CLK ) + USE CLOCK ;
END NETS
END DESIGN
