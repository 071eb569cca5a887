VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hubli_tsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8424 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 76 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 76 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2268 2160 ) FS ;
    - u_gate.u_cg ICGx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - clkbuf_1_clk BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 4212 2160 ) FS ;
    - macro_clock7 BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 4644 2160 ) FS ;
    - clkbuf_0_pclk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 2430 ) N ;
    - u_regs.state_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2430 2430 ) N ;
    - u_core.count_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 2430 ) N ;
    - _100_ BUFx2_ASAP7_75t_L + PLACED ( 4590 2430 ) N ;
    - _101_ INVx2_ASAP7_75t_SL + PLACED ( 5076 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + SOURCE DIST + FIXED ( 2160 2160 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5292 2160 ) FS ;
    - DECAP_0 DECAPx4_ASAP7_75t_SL + SOURCE DIST + PLACED ( 5400 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2300 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2600 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 42 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 42 2300 ) ( 2400 * ) NEW M3 ( 2400 2300 ) ( * 2250 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_gate.u_cg CLK ) ( macro_clock7 A ) + USE CLOCK
      + ROUTED M2 ( 3000 2250 ) ( 5600 * ) ;
    - gclk ( u_gate.u_cg GCLK ) ( clkbuf_1_clk A ) + USE CLOCK ;
    - clknet_1_clk ( clkbuf_1_clk Y ) ( u_core.count_q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - macro_clock ( macro_clock7 Y ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( clkbuf_0_pclk A ) + USE CLOCK ;
    - clknet_0_pclk ( clkbuf_0_pclk Y ) ( u_regs.state_q$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( u_regs.state_q$_DFF_P_ QN ) ( u_gate.u_cg ENA ) + USE SIGNAL ;
    - count_n ( u_core.count_q\[0\]$_DFF_P_ QN ) ( _100_ A )
      ( _101_ A ) + USE SIGNAL ;
    - count_d ( _101_ Y ) ( u_core.count_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - dec_valid ( PIN dec_valid ) ( _100_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
