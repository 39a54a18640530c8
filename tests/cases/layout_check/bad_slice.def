VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148122 117990 ) ;
# bank turned MX with its pins on the core edge, a cell in its halo, a red input on the
# south edge, one chain through both clock domains, supply pins on M7
COMPONENTS 4 ;
    - u_buffer.u_bank0.u_macro fakeram_256x128 + FIXED ( 1080 27312 ) FS ;
    - u_buffer.u_bank0.u_hold BUFx2_ASAP7_75t_R + PLACED ( 18200 40000 ) N ;
    - u_ingress_red.word_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
    - u_ring_node.head_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 74052 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 4044 0 ) N ;
    - red_tdata[0] + NET red_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 20004 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 4620 117990 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 4620 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M7 ( -16 0 ) ( 16 117990 ) + FIXED ( 10000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M7 ( -16 0 ) ( 16 117990 ) + FIXED ( 20000 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_ingress_red.word_reg CLK ) ;
    - ring_clk ( PIN ring_clk ) ( u_ring_node.head_reg CLK ) ;
    - red_tdata[0] ( PIN red_tdata[0] ) ( u_buffer.u_bank0.u_hold A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress_red.word_reg SI ) ;
    - word_qn ( u_ingress_red.word_reg QN ) ( u_ring_node.head_reg SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring_node.head_reg QN ) ;
END NETS
END DESIGN
