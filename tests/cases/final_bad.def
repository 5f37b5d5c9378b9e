VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reedsport_qos ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 77570 FS DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 105 ;
    - spare_c0_nand2x1_0 NAND2x1_ASAP7_75t_R + FIXED ( 5000 2160 ) N ;
    - spare_c0_nor2x1_1 NOR2x1_ASAP7_75t_R + FIXED ( 60000 77570 ) FS ;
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
    - u_logic.slvt_30 INVx1_ASAP7_75t_SL + PLACED ( 31000 77570 ) FS ;
    - u_logic.slvt_31 INVx1_ASAP7_75t_SL + PLACED ( 32000 77570 ) FS ;
    - u_logic.slvt_32 INVx1_ASAP7_75t_SL + PLACED ( 33000 77570 ) FS ;
    - u_logic.slvt_33 INVx1_ASAP7_75t_SL + PLACED ( 34000 77570 ) FS ;
    - u_logic.slvt_34 INVx1_ASAP7_75t_SL + PLACED ( 35000 77570 ) FS ;
    - u_logic.slvt_35 INVx1_ASAP7_75t_SL + PLACED ( 36000 77570 ) FS ;
    - u_logic.slvt_36 INVx1_ASAP7_75t_SL + PLACED ( 37000 77570 ) FS ;
    - u_logic.slvt_37 INVx1_ASAP7_75t_SL + PLACED ( 38000 77570 ) FS ;
    - u_logic.slvt_38 INVx1_ASAP7_75t_SL + PLACED ( 39000 77570 ) FS ;
    - u_logic.slvt_39 INVx1_ASAP7_75t_SL + PLACED ( 40000 77570 ) FS ;
    - u_logic.slvt_40 INVx1_ASAP7_75t_SL + PLACED ( 41000 77570 ) FS ;
    - u_logic.slvt_41 INVx1_ASAP7_75t_SL + PLACED ( 42000 77570 ) FS ;
    - u_logic.slvt_42 INVx1_ASAP7_75t_SL + PLACED ( 43000 77570 ) FS ;
    - u_logic.slvt_43 INVx1_ASAP7_75t_SL + PLACED ( 44000 77570 ) FS ;
    - u_logic.slvt_44 INVx1_ASAP7_75t_SL + PLACED ( 45000 77570 ) FS ;
    - u_logic.slvt_45 INVx1_ASAP7_75t_SL + PLACED ( 46000 77570 ) FS ;
    - u_logic.slvt_46 INVx1_ASAP7_75t_SL + PLACED ( 47000 77570 ) FS ;
    - u_logic.slvt_47 INVx1_ASAP7_75t_SL + PLACED ( 48000 77570 ) FS ;
    - u_logic.slvt_48 INVx1_ASAP7_75t_SL + PLACED ( 49000 77570 ) FS ;
    - u_logic.slvt_49 INVx1_ASAP7_75t_SL + PLACED ( 50000 77570 ) FS ;
    - u_logic.slvt_50 INVx1_ASAP7_75t_SL + PLACED ( 51000 77570 ) FS ;
    - u_logic.slvt_51 INVx1_ASAP7_75t_SL + PLACED ( 52000 77570 ) FS ;
    - u_logic.slvt_52 INVx1_ASAP7_75t_SL + PLACED ( 53000 77570 ) FS ;
    - u_logic.slvt_53 INVx1_ASAP7_75t_SL + PLACED ( 54000 77570 ) FS ;
    - u_logic.slvt_54 INVx1_ASAP7_75t_SL + PLACED ( 55000 77570 ) FS ;
    - u_logic.slvt_55 INVx1_ASAP7_75t_SL + PLACED ( 56000 77570 ) FS ;
    - u_logic.slvt_56 INVx1_ASAP7_75t_SL + PLACED ( 57000 77570 ) FS ;
    - u_logic.slvt_57 INVx1_ASAP7_75t_SL + PLACED ( 58000 77570 ) FS ;
    - u_logic.slvt_58 INVx1_ASAP7_75t_SL + PLACED ( 59000 77570 ) FS ;
    - u_logic.slvt_59 INVx1_ASAP7_75t_SL + PLACED ( 60000 77570 ) FS ;
    - u_logic.slvt_60 INVx1_ASAP7_75t_SL + PLACED ( 61000 77570 ) FS ;
    - u_logic.slvt_61 INVx1_ASAP7_75t_SL + PLACED ( 62000 77570 ) FS ;
    - u_logic.slvt_62 INVx1_ASAP7_75t_SL + PLACED ( 63000 77570 ) FS ;
    - u_logic.slvt_63 INVx1_ASAP7_75t_SL + PLACED ( 64000 77570 ) FS ;
    - u_logic.slvt_64 INVx1_ASAP7_75t_SL + PLACED ( 65000 77570 ) FS ;
    - u_logic.slvt_65 INVx1_ASAP7_75t_SL + PLACED ( 66000 77570 ) FS ;
    - u_logic.slvt_66 INVx1_ASAP7_75t_SL + PLACED ( 67000 77570 ) FS ;
    - u_logic.slvt_67 INVx1_ASAP7_75t_SL + PLACED ( 68000 77570 ) FS ;
    - u_logic.slvt_68 INVx1_ASAP7_75t_SL + PLACED ( 69000 77570 ) FS ;
    - u_logic.slvt_69 INVx1_ASAP7_75t_SL + PLACED ( 70000 77570 ) FS ;
    - u_logic.slvt_70 INVx1_ASAP7_75t_SL + PLACED ( 71000 77570 ) FS ;
    - u_logic.slvt_71 INVx1_ASAP7_75t_SL + PLACED ( 72000 77570 ) FS ;
    - u_logic.slvt_72 INVx1_ASAP7_75t_SL + PLACED ( 73000 77570 ) FS ;
    - u_logic.slvt_73 INVx1_ASAP7_75t_SL + PLACED ( 74000 77570 ) FS ;
    - u_logic.slvt_74 INVx1_ASAP7_75t_SL + PLACED ( 75000 77570 ) FS ;
    - u_logic.slvt_75 INVx1_ASAP7_75t_SL + PLACED ( 76000 77570 ) FS ;
    - u_logic.slvt_76 INVx1_ASAP7_75t_SL + PLACED ( 77000 77570 ) FS ;
    - u_logic.slvt_77 INVx1_ASAP7_75t_SL + PLACED ( 78000 77570 ) FS ;
    - u_logic.slvt_78 INVx1_ASAP7_75t_SL + PLACED ( 79000 77570 ) FS ;
    - u_logic.slvt_79 INVx1_ASAP7_75t_SL + PLACED ( 80000 77570 ) FS ;
END COMPONENTS
END DESIGN
