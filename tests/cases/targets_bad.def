VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reedsport_qos ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 9 ;
    - u_rob fakeram7_64x256 + PLACED ( 50000 10000 ) E ;
    - u_rob_upright fakeram7_64x256 + FIXED ( 10000 20000 ) FN ;
    - intruder NAND2x1_ASAP7_75t_R + PLACED ( 44000 30000 ) N ;
    - u_admit.count_q DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u_core_reset_sync.meta_n_q DFFASRHQNx1_ASAP7_75t_R + PLACED ( 5000 6000 ) N ;
    - u_regulation.u_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - spare_c0_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 6000 70000 ) N ;
    - spare_c0_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 8000 70000 ) N ;
    - spare_c0_low TIELOx1_ASAP7_75t_R + FIXED ( 10000 70000 ) N ;
END COMPONENTS
PINS 3 ;
    - noc_arvalid + NET noc_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -12 0 ) ( 12 48 ) + PLACED ( 0 40000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 30000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 97840 2160 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_regulation.u_clock_gate CLK ) ( u_admit.count_q CLK ) ;
    - gated_clock ( u_regulation.u_clock_gate GCLK ) ( spare_c0_flop0 CLK ) ;
    - clk_reg ( PIN clk_reg ) ( spare_c0_flop1 CLK ) ;
    - scan_en ( PIN scan_en ) ( spare_c0_flop0 SE ) ( spare_c0_flop1 SE ) ( u_regulation.u_clock_gate SE )
      + ROUTED M8 ( 0 30000 ) ( 20000 * ) ;
END NETS
END DESIGN
