VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gangkhar_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7657920 804920 ) ;
COMPONENTS 4 ;
    - u_part0 ec_partition + FIXED ( 0 60480 ) N ;
    - u_part1 ec_partition + FIXED ( 1704480 60480 ) N ;
    - clkbuf_0_core_clk sg13g2_buf_16 + PLACED ( 3828000 20000 ) N ;
    - u_solver.u_corr_ram.u_mem RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 3436000 660000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0_core_clk X ) ( u_part0 core_clk ) ( u_part1 core_clk ) ( u_solver.u_corr_ram.u_mem A_CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) + USE CLOCK ;
END NETS
END DESIGN
