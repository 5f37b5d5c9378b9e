VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reedsport_qos ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 77570 FS DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 54 ;
    - spare_c0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 5000 2160 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 2376 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - u_logic.slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 10000 2430 ) FS ;
    - u_logic.slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 11000 2430 ) FS ;
    - u_logic.slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 12000 2430 ) FS ;
    - u_logic.slvt_3 INVx1_ASAP7_75t_SL + PLACED ( 13000 2430 ) FS ;
    - u_logic.slvt_4 INVx1_ASAP7_75t_SL + PLACED ( 14000 2430 ) FS ;
    - u_logic.slvt_5 INVx1_ASAP7_75t_SL + PLACED ( 15000 2430 ) FS ;
    - u_logic.slvt_6 INVx1_ASAP7_75t_SL + PLACED ( 16000 2430 ) FS ;
    - u_logic.slvt_7 INVx1_ASAP7_75t_SL + PLACED ( 17000 2430 ) FS ;
    - u_logic.slvt_8 INVx1_ASAP7_75t_SL + PLACED ( 18000 2430 ) FS ;
    - u_logic.slvt_9 INVx1_ASAP7_75t_SL + PLACED ( 19000 2430 ) FS ;
    - u_logic.slvt_10 INVx1_ASAP7_75t_SL + PLACED ( 20000 2430 ) FS ;
    - u_logic.slvt_11 INVx1_ASAP7_75t_SL + PLACED ( 21000 2430 ) FS ;
    - u_logic.slvt_12 INVx1_ASAP7_75t_SL + PLACED ( 22000 2430 ) FS ;
    - u_logic.slvt_13 INVx1_ASAP7_75t_SL + PLACED ( 23000 2430 ) FS ;
    - u_logic.slvt_14 INVx1_ASAP7_75t_SL + PLACED ( 24000 2430 ) FS ;
    - u_logic.slvt_15 INVx1_ASAP7_75t_SL + PLACED ( 25000 2430 ) FS ;
    - u_logic.slvt_16 INVx1_ASAP7_75t_SL + PLACED ( 26000 2430 ) FS ;
    - u_logic.slvt_17 INVx1_ASAP7_75t_SL + PLACED ( 27000 2430 ) FS ;
    - u_logic.slvt_18 INVx1_ASAP7_75t_SL + PLACED ( 28000 2430 ) FS ;
    - u_logic.slvt_19 INVx1_ASAP7_75t_SL + PLACED ( 29000 2430 ) FS ;
    - u_logic.slvt_20 INVx1_ASAP7_75t_SL + PLACED ( 30000 2430 ) FS ;
    - u_logic.slvt_21 INVx1_ASAP7_75t_SL + PLACED ( 31000 2430 ) FS ;
    - u_logic.slvt_22 INVx1_ASAP7_75t_SL + PLACED ( 32000 2430 ) FS ;
    - u_logic.slvt_23 INVx1_ASAP7_75t_SL + PLACED ( 33000 2430 ) FS ;
    - u_logic.slvt_24 INVx1_ASAP7_75t_SL + PLACED ( 34000 2430 ) FS ;
    - u_logic.slvt_25 INVx1_ASAP7_75t_SL + PLACED ( 35000 2430 ) FS ;
    - u_logic.slvt_26 INVx1_ASAP7_75t_SL + PLACED ( 36000 2430 ) FS ;
    - u_logic.slvt_27 INVx1_ASAP7_75t_SL + PLACED ( 37000 2430 ) FS ;
    - u_logic.slvt_28 INVx1_ASAP7_75t_SL + PLACED ( 38000 2430 ) FS ;
    - u_logic.slvt_29 INVx1_ASAP7_75t_SL + PLACED ( 39000 2430 ) FS ;
    - u_logic.rvt_0 INVx1_ASAP7_75t_R + PLACED ( 10000 77570 ) FS ;
    - u_logic.rvt_1 INVx1_ASAP7_75t_R + PLACED ( 11000 77570 ) FS ;
    - u_logic.rvt_2 INVx1_ASAP7_75t_R + PLACED ( 12000 77570 ) FS ;
    - u_logic.rvt_3 INVx1_ASAP7_75t_R + PLACED ( 13000 77570 ) FS ;
    - u_logic.rvt_4 INVx1_ASAP7_75t_R + PLACED ( 14000 77570 ) FS ;
    - u_logic.rvt_5 INVx1_ASAP7_75t_R + PLACED ( 15000 77570 ) FS ;
    - u_logic.rvt_6 INVx1_ASAP7_75t_R + PLACED ( 16000 77570 ) FS ;
    - u_logic.rvt_7 INVx1_ASAP7_75t_R + PLACED ( 17000 77570 ) FS ;
    - u_logic.rvt_8 INVx1_ASAP7_75t_R + PLACED ( 18000 77570 ) FS ;
    - u_logic.rvt_9 INVx1_ASAP7_75t_R + PLACED ( 19000 77570 ) FS ;
    - u_logic.rvt_10 INVx1_ASAP7_75t_R + PLACED ( 20000 77570 ) FS ;
    - u_logic.rvt_11 INVx1_ASAP7_75t_R + PLACED ( 21000 77570 ) FS ;
    - u_logic.rvt_12 INVx1_ASAP7_75t_R + PLACED ( 22000 77570 ) FS ;
    - u_logic.rvt_13 INVx1_ASAP7_75t_R + PLACED ( 23000 77570 ) FS ;
    - u_logic.rvt_14 INVx1_ASAP7_75t_R + PLACED ( 24000 77570 ) FS ;
    - u_logic.rvt_15 INVx1_ASAP7_75t_R + PLACED ( 25000 77570 ) FS ;
    - u_logic.rvt_16 INVx1_ASAP7_75t_R + PLACED ( 26000 77570 ) FS ;
    - u_logic.rvt_17 INVx1_ASAP7_75t_R + PLACED ( 27000 77570 ) FS ;
    - u_logic.rvt_18 INVx1_ASAP7_75t_R + PLACED ( 28000 77570 ) FS ;
    - u_logic.rvt_19 INVx1_ASAP7_75t_R + PLACED ( 29000 77570 ) FS ;
END COMPONENTS
END DESIGN
