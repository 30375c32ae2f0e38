VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ann_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194320 127320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3500 BY 456 STEP 54 270 ;
COMPONENTS 19 ;
    - u_table_0\.u_macro fakeram7_256x32 + FIXED ( 62000 72480 ) FN ;
    - u_table_1\.u_macro fakeram7_256x32 + FIXED ( 81160 72480 ) N ;
    - u_table_2\.u_macro fakeram7_256x32 + FIXED ( 93840 72480 ) N ;
    - u_table_3\.u_macro fakeram7_256x32 + FIXED ( 113000 72480 ) N ;
    - u_table_4\.u_macro fakeram7_256x32 + FIXED ( 125680 72480 ) FN ;
    - u_table_5\.u_macro fakeram7_256x32 + FIXED ( 144840 72480 ) N ;
    - u_table_6\.u_macro fakeram7_256x32 + FIXED ( 157520 72480 ) FN ;
    - u_table_7\.u_macro fakeram7_256x32 + FIXED ( 176680 72480 ) N ;
    - u_bloom_0\.u_macro fakeram_256x64 + FIXED ( 14000 72480 ) FN ;
    - u_bloom_1\.u_macro fakeram_256x64 + FIXED ( 41520 72480 ) N ;
    - u_reorder_0\.u_macro fakeregfile_128x64 + FIXED ( 2160 3000 ) N ;
    - u_reorder_1\.u_macro fakeregfile_128x64 + FIXED ( 14840 3000 ) N ;
    - u_reorder_2\.u_macro fakeregfile_128x64 + FIXED ( 2160 39000 ) N ;
    - u_reorder_3\.u_macro fakeregfile_128x64 + FIXED ( 14840 39000 ) N ;
    - u_list\.entry_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 90000 30000 ) N ;
    - u_list\.entry_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 91000 30000 ) N ;
    - u_apb\.lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 92000 30000 ) N ;
    - u_apb\.ctrl_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 93000 30000 ) N ;
    - u_list\.tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 150000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 97160 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 61000 0 ) N ;
    - flash_req_valid + NET flash_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 0 ) N ;
    - code_req_valid + NET code_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 127320 ) N ;
    - query_tvalid + NET query_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 194320 60000 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_list\.entry_reg_0 SI ) ;
    - n1 ( u_list\.entry_reg_0 QN ) ( u_list\.entry_reg_1 SI ) ;
    - n2 ( u_list\.entry_reg_1 QN ) ( u_apb\.lockup_0 D ) ;
    - n3 ( u_apb\.lockup_0 Q ) ( u_apb\.ctrl_reg_0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_apb\.ctrl_reg_0 QN ) + USE SIGNAL
      + ROUTED M8 ( 93000 30000 ) ( 93000 0 ) ;
END NETS
END DESIGN
