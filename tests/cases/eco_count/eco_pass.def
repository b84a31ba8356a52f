VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

COMPONENTS 111 ;
    - u_cell_0 sg13g2_nand2_1 + PLACED ( 10080 15120 ) FS ;
    - u_cell_1 sg13g2_inv_1 + PLACED ( 14880 15120 ) FS ;
    - u_cell_2 sg13g2_buf_4 + PLACED ( 19680 15120 ) FS ;
    - u_cell_3 sg13g2_sdfrbp_1 + PLACED ( 24480 15120 ) FS ;
    - u_cell_4 sg13g2_a21oi_1 + PLACED ( 29280 15120 ) FS ;
    - u_cell_5 sg13g2_buf_8 + PLACED ( 34560 15120 ) FS ;
    - u_cell_6 sg13g2_xor2_1 + PLACED ( 38880 15120 ) FS ;
    - u_cell_7 sg13g2_nor2_1 + PLACED ( 43680 15120 ) FS ;
    - u_cell_8 sg13g2_o21ai_1 + PLACED ( 48480 15120 ) FS ;
    - u_cell_9 sg13g2_mux2_1 + PLACED ( 53280 15120 ) FS ;
    - u_cell_10 sg13g2_nand2_1 + PLACED ( 10080 18900 ) N ;
    - u_cell_11 sg13g2_inv_1 + PLACED ( 14880 18900 ) N ;
    - u_cell_12 sg13g2_buf_4 + PLACED ( 19680 18900 ) N ;
    - u_cell_13 sg13g2_sdfrbp_1 + PLACED ( 24480 18900 ) N ;
    - u_cell_14 sg13g2_a21oi_1 + PLACED ( 29280 18900 ) N ;
    - u_cell_15 sg13g2_tielo + PLACED ( 34080 18900 ) N ;
    - u_cell_16 sg13g2_xor2_1 + PLACED ( 38880 18900 ) N ;
    - u_cell_17 sg13g2_nor2_1 + PLACED ( 43680 18900 ) N ;
    - u_cell_18 sg13g2_o21ai_1 + PLACED ( 48480 18900 ) N ;
    - u_cell_19 sg13g2_mux2_1 + PLACED ( 53280 18900 ) N ;
    - u_cell_20 sg13g2_nand2_1 + PLACED ( 10080 22680 ) FS ;
    - u_cell_21 sg13g2_inv_1 + PLACED ( 14880 22680 ) FS ;
    - u_cell_22 sg13g2_buf_4 + PLACED ( 19680 22680 ) FS ;
    - u_cell_23 sg13g2_sdfrbp_1 + PLACED ( 24480 22680 ) FS ;
    - u_cell_24 sg13g2_a21oi_1 + PLACED ( 29280 22680 ) FS ;
    - u_cell_25 sg13g2_tielo + PLACED ( 34080 22680 ) FS ;
    - u_cell_26 sg13g2_xor2_1 + PLACED ( 38880 22680 ) FS ;
    - u_cell_27 sg13g2_nor2_1 + PLACED ( 43680 22680 ) FS ;
    - u_cell_28 sg13g2_o21ai_1 + PLACED ( 48480 22680 ) FS ;
    - u_cell_29 sg13g2_mux2_1 + PLACED ( 53280 22680 ) FS ;
    - u_cell_30 sg13g2_nand2_1 + PLACED ( 10080 26460 ) N ;
    - u_cell_31 sg13g2_inv_1 + PLACED ( 14880 26460 ) N ;
    - u_cell_32 sg13g2_buf_4 + PLACED ( 19680 26460 ) N ;
    - u_cell_33 sg13g2_sdfrbp_1 + PLACED ( 24480 26460 ) N ;
    - u_cell_34 sg13g2_a21oi_1 + PLACED ( 29280 26460 ) N ;
    - u_cell_35 sg13g2_tielo + PLACED ( 34080 26460 ) N ;
    - u_cell_36 sg13g2_xor2_1 + PLACED ( 38880 26460 ) N ;
    - u_cell_37 sg13g2_nor2_1 + PLACED ( 43680 26460 ) N ;
    - u_cell_38 sg13g2_o21ai_1 + PLACED ( 48480 26460 ) N ;
    - u_cell_39 sg13g2_mux2_1 + PLACED ( 53280 26460 ) N ;
    - u_cell_40 sg13g2_nand2_1 + PLACED ( 10080 30240 ) FS ;
    - u_cell_41 sg13g2_inv_1 + PLACED ( 14880 30240 ) FS ;
    - u_cell_42 sg13g2_buf_4 + PLACED ( 19680 30240 ) FS ;
    - u_cell_43 sg13g2_sdfrbp_1 + PLACED ( 24480 30240 ) FS ;
    - u_cell_44 sg13g2_a21oi_1 + PLACED ( 29280 30240 ) FS ;
    - u_cell_45 sg13g2_tielo + PLACED ( 34080 30240 ) FS ;
    - u_cell_46 sg13g2_xor2_1 + PLACED ( 38880 30240 ) FS ;
    - u_cell_47 sg13g2_nor2_1 + PLACED ( 43680 30240 ) FS ;
    - u_cell_48 sg13g2_o21ai_1 + PLACED ( 48480 30240 ) FS ;
    - u_cell_49 sg13g2_mux2_1 + PLACED ( 53280 30240 ) FS ;
    - u_cell_50 sg13g2_nand2_1 + PLACED ( 10080 34020 ) N ;
    - u_cell_51 sg13g2_inv_1 + PLACED ( 14880 34020 ) N ;
    - u_cell_52 sg13g2_buf_4 + PLACED ( 19680 34020 ) N ;
    - u_cell_53 sg13g2_sdfrbp_1 + PLACED ( 24480 34020 ) N ;
    - u_cell_54 sg13g2_a21oi_1 + PLACED ( 29280 34020 ) N ;
    - u_cell_55 sg13g2_tielo + PLACED ( 34080 34020 ) N ;
    - u_cell_56 sg13g2_xor2_1 + PLACED ( 38880 34020 ) N ;
    - u_cell_57 sg13g2_nor2_1 + PLACED ( 43680 34020 ) N ;
    - u_cell_58 sg13g2_o21ai_1 + PLACED ( 48480 34020 ) N ;
    - u_cell_59 sg13g2_mux2_1 + PLACED ( 53280 34020 ) N ;
    - u_cell_60 sg13g2_nand2_1 + PLACED ( 10080 37800 ) FS ;
    - u_cell_61 sg13g2_inv_1 + PLACED ( 14880 37800 ) FS ;
    - u_cell_62 sg13g2_buf_4 + PLACED ( 19680 37800 ) FS ;
    - u_cell_63 sg13g2_sdfrbp_1 + PLACED ( 24480 37800 ) FS ;
    - u_cell_64 sg13g2_a21oi_1 + PLACED ( 29280 37800 ) FS ;
    - u_cell_65 sg13g2_tielo + PLACED ( 34080 37800 ) FS ;
    - u_cell_66 sg13g2_xor2_1 + PLACED ( 38880 37800 ) FS ;
    - u_cell_67 sg13g2_nor2_1 + PLACED ( 43680 37800 ) FS ;
    - u_cell_68 sg13g2_o21ai_1 + PLACED ( 48480 37800 ) FS ;
    - u_cell_69 sg13g2_mux2_1 + PLACED ( 53280 37800 ) FS ;
    - u_cell_70 sg13g2_nand2_1 + PLACED ( 10080 41580 ) N ;
    - u_cell_71 sg13g2_inv_1 + PLACED ( 14880 41580 ) N ;
    - u_cell_72 sg13g2_buf_4 + PLACED ( 19680 41580 ) N ;
    - u_cell_73 sg13g2_sdfrbp_1 + PLACED ( 24480 41580 ) N ;
    - u_cell_74 sg13g2_a21oi_1 + PLACED ( 29280 41580 ) N ;
    - u_cell_75 sg13g2_tielo + PLACED ( 34080 41580 ) N ;
    - u_cell_76 sg13g2_xor2_1 + PLACED ( 38880 41580 ) N ;
    - u_cell_77 sg13g2_nor2_1 + PLACED ( 43680 41580 ) N ;
    - u_cell_78 sg13g2_o21ai_1 + PLACED ( 48480 41580 ) N ;
    - u_cell_79 sg13g2_mux2_1 + PLACED ( 53280 41580 ) N ;
    - u_cell_80 sg13g2_nand2_1 + PLACED ( 10080 45360 ) FS ;
    - u_cell_81 sg13g2_inv_1 + PLACED ( 14880 45360 ) FS ;
    - u_cell_82 sg13g2_buf_4 + PLACED ( 19680 45360 ) FS ;
    - u_cell_83 sg13g2_sdfrbp_1 + PLACED ( 24480 45360 ) FS ;
    - u_cell_84 sg13g2_a21oi_1 + PLACED ( 29280 45360 ) FS ;
    - u_cell_85 sg13g2_tielo + PLACED ( 34080 45360 ) FS ;
    - u_cell_86 sg13g2_xor2_1 + PLACED ( 38880 45360 ) FS ;
    - u_cell_87 sg13g2_nor2_1 + PLACED ( 43680 45360 ) FS ;
    - u_cell_88 sg13g2_o21ai_1 + PLACED ( 48480 45360 ) FS ;
    - u_cell_89 sg13g2_mux2_1 + PLACED ( 53280 45360 ) FS ;
    - u_cell_90 sg13g2_nand2_1 + PLACED ( 10080 49140 ) N ;
    - u_cell_91 sg13g2_inv_1 + PLACED ( 14880 49140 ) N ;
    - u_cell_92 sg13g2_buf_4 + PLACED ( 19680 49140 ) N ;
    - u_cell_93 sg13g2_sdfrbp_1 + PLACED ( 24480 49140 ) N ;
    - u_cell_94 sg13g2_a21oi_1 + PLACED ( 29280 49140 ) N ;
    - u_cell_95 sg13g2_tielo + PLACED ( 34080 49140 ) N ;
    - u_cell_96 sg13g2_xor2_1 + PLACED ( 38880 49140 ) N ;
    - u_cell_97 sg13g2_nor2_1 + PLACED ( 43680 49140 ) N ;
    - u_cell_98 sg13g2_o21ai_1 + PLACED ( 48480 49140 ) N ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 58080 15120 ) FS ;
    - u_eco_0 sg13g2_nand2_1 + PLACED ( 34080 52920 ) N ;
    - FILLER_0 sg13g2_fill_4 + SOURCE DIST + PLACED ( 62880 15120 ) FS ;
    - FILLER_1 sg13g2_fill_4 + SOURCE DIST + PLACED ( 64800 15120 ) FS ;
    - FILLER_2 sg13g2_fill_4 + SOURCE DIST + PLACED ( 66720 15120 ) FS ;
    - FILLER_3 sg13g2_fill_4 + SOURCE DIST + PLACED ( 68640 15120 ) FS ;
    - FILLER_4 sg13g2_fill_4 + SOURCE DIST + PLACED ( 70560 15120 ) FS ;
    - FILLER_5 sg13g2_fill_4 + SOURCE DIST + PLACED ( 72480 15120 ) FS ;
    - FILLER_6 sg13g2_fill_4 + SOURCE DIST + PLACED ( 74400 15120 ) FS ;
    - FILLER_7 sg13g2_fill_4 + SOURCE DIST + PLACED ( 76320 15120 ) FS ;
    - FILLER_8 sg13g2_fill_4 + SOURCE DIST + PLACED ( 78240 15120 ) FS ;
    - u_mem RM_IHPSG13_1P_512x64_c2_bm_bist
      + SOURCE USER + FIXED ( 100000 20000 ) N ;
END COMPONENTS

END DESIGN
