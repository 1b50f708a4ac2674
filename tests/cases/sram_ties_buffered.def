# ============================================================================
# sram_ties_buffered.def : tied SRAM input driven through a buffer
# ============================================================================
# Written by hand from the nets of u_wbank0.u_macro in version 2's routed
# DEF, with the SRAM and its tie cell where they stand there. rebuffer1
# takes addr1[0] off the tie net, as placement repair did in release 1.4.
# input1 buffers a register onto addr0[0], which is not tied.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_ties_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1759040 2630240 ) ;
COMPONENTS 5 ;
    - u_wbank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 342700 2178660 ) N ;
    - sram_tie_u_wbank0 sky130_fd_sc_hd__conb_1 + PLACED ( 1035920 2173280 ) FS ;
    - rebuffer1 sky130_fd_sc_hd__buf_2 + PLACED ( 1001420 2165120 ) N ;
    - u_xbar.g_bank\[0\].addr_q\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 425040 2146080 ) N ;
    - input1 sky130_fd_sc_hd__buf_1 + PLACED ( 420900 2165120 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - sram_tie_u_wbank0_lo ( sram_tie_u_wbank0 LO ) ( rebuffer1 A ) ( u_wbank0.u_macro addr1[1] )
      ( u_wbank0.u_macro addr1[2] ) ( u_wbank0.u_macro addr1[3] ) ( u_wbank0.u_macro addr1[4] )
      ( u_wbank0.u_macro addr1[5] ) ( u_wbank0.u_macro addr1[6] ) ( u_wbank0.u_macro addr1[7] )
      ( u_wbank0.u_macro addr1[8] ) ( u_wbank0.u_macro clk1 ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( u_wbank0.u_macro addr1[0] ) + USE SIGNAL ;
    - sram_tie_u_wbank0_hi ( sram_tie_u_wbank0 HI ) ( u_wbank0.u_macro csb1 ) + USE SIGNAL ;
    - u_xbar.g_bank\[0\].addr_q\[0\] ( u_xbar.g_bank\[0\].addr_q\[0\]$_DFF_P_ Q ) ( input1 A ) + USE SIGNAL ;
    - net2 ( input1 X ) ( u_wbank0.u_macro addr0[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_xbar.g_bank\[0\].addr_q\[0\]$_DFF_P_ CLK ) ( u_wbank0.u_macro clk0 ) + USE SIGNAL ;
END NETS
END DESIGN
