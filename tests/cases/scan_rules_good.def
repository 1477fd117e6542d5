VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - u_clk_buf BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_se_buf BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_se_inv0 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_se_inv1 INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_icg ICGx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 2160 ) FS ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - u_out0 INVx1_ASAP7_75t_L + PLACED ( 7000 2160 ) FS ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
    - u_out1 BUFx2_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;
    - u_rst_buf BUFx2_ASAP7_75t_L + PLACED ( 1000 4320 ) FS ;
    - u_trst_gate AND2x2_ASAP7_75t_L + PLACED ( 2000 4320 ) FS ;
    - u_tie TIEHIx1_ASAP7_75t_L + PLACED ( 3000 4320 ) FS ;
    - r0 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 4000 4320 ) FS ;
    - r1 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 1000 5400 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8000 5400 ) N ;
END COMPONENTS
PINS 13 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( u_clk_buf A ) + USE SIGNAL ;
    - tck ( PIN tck ) ( f2 CLK ) ( r1 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_rst_buf A ) + USE SIGNAL ;
    - cfg_rst_n ( PIN cfg_rst_n ) + USE SIGNAL ;
    - trst_n ( PIN trst_n ) ( u_trst_gate A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_trst_gate B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_se_buf A ) + USE SIGNAL ;
    - d ( PIN d ) ( u_icg ENA ) ( f0 D ) ( f2 D ) ( r0 D ) ( r1 D ) + USE SIGNAL ;
    - q ( PIN q ) ( u_and Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_out0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_out1 Y ) + USE SIGNAL ;
    - clk_buf ( u_clk_buf Y ) ( u_icg CLK ) ( f0 CLK )
      ( r0 CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 1080 ) ( 5000 * ) ;
    - gclk ( u_icg GCLK ) ( f1 CLK ) + USE CLOCK ;
    - se_buf ( u_se_buf Y ) ( u_se_inv0 A ) ( f0 SE ) ( f1 SE ) ( f2 SE ) + USE SIGNAL ;
    - se_n ( u_se_inv0 Y ) ( u_se_inv1 A ) + USE SIGNAL ;
    - se_nn ( u_se_inv1 Y ) ( u_icg SE ) + USE SIGNAL ;
    - f0_qn ( f0 QN ) ( f1 D ) ( f1 SI ) ( u_and A ) + USE SIGNAL ;
    - f1_qn ( f1 QN ) ( u_out0 A ) + USE SIGNAL ;
    - f2_qn ( f2 QN ) ( u_out1 A ) + USE SIGNAL ;
    - rst_buf ( u_rst_buf Y ) ( r0 RESETN ) + USE SIGNAL ;
    - trst_gated ( u_trst_gate Y ) ( r1 SETN ) + USE SIGNAL ;
    - tie_high ( u_tie H ) ( r0 SETN ) ( r1 RESETN ) + USE SIGNAL ;
    - r0_qn ( r0 QN ) ( u_and B ) + USE SIGNAL ;
END NETS
END DESIGN
