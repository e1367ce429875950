VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thp_codec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1366560 910980 ) ;
COMPONENTS 5 ;
    - u_survivor.u_bank_0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 99840 313020 ) N ;
    - u_survivor.u_bank_1.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 99840 379380 ) N ;
    - u_survivor.u_bank_2.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 99840 489100 ) N ;
    - u_survivor.u_bank_3.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 99840 553460 ) FS ;
    - u_survivor.u_bank_4.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 99840 665180 ) N ;
END COMPONENTS
PINS 2 ;
    - tx_pld_valid + NET tx_pld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1366460 800000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 300000 100 ) N ;
END PINS
NETS 2 ;
    - tx_pld_valid ( PIN tx_pld_valid ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
END NETS
END DESIGN
