VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1704480 684180 ) ;
COMPONENTS 4 ;
    - u_coef0.u_mem RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 3780 ) MX ;
    - clkbuf_0_core_clk sg13g2_buf_16 + PLACED ( 850000 30000 ) N ;
    - clkbuf_1_core_clk sg13g2_inv_4 + PLACED ( 600000 150000 ) N ;
    - u_lane.sum\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 600000 200000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_core_clk X ) ( clkbuf_1_core_clk A ) ( u_coef0.u_mem A_CLK ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1_core_clk Y ) ( u_lane.sum\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
