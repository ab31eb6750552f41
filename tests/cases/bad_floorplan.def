VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmt_tx ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1620000 1000000 ) ;

ROW ROW_0 CoreSite 10080 11340 N DO 3300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 3300 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 3300 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- u_bank_1_0.u_ram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 10080 500000 ) FN ;
- u_tone_0.u_ram.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 10080 160000 ) N ;
- u_seq.count_q sg13g2_sdfrbpq_1 + PLACED ( 800160 200340 ) N ;
- u_seq.state_q sg13g2_dfrbpq_1 + PLACED ( 900000 11340 ) N ;
END COMPONENTS

PINS 4 ;
- frm_data[0] + NET frm_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 400320 500 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 800160 999500 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 801120 999500 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 1619000 500000 ) N ;
END PINS

NETS 4 ;
- frm_data[0] ( PIN frm_data[0] ) ( u_seq.count_q D ) ;
- clk ( PIN clk ) ( u_seq.count_q CLK ) ( u_seq.state_q CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_seq.count_q SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_seq.count_q Q ) ;
END NETS

END DESIGN
