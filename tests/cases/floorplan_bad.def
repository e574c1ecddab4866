VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 301374 216540 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 5498 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - u_bank0.g_group\[0\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 37880 130368 ) N ;
    - u_bank0.g_group\[0\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 2160 130368 ) N ;
    - u_bank0.g_group\[1\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 90320 130368 ) N ;
    - u_bank0.g_group\[1\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 54600 130368 ) FN ;
    - u_bank0.g_group\[2\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 37880 2184 ) FS ;
    - u_bank0.g_group\[2\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 2160 2184 ) S ;
    - u_bank0.g_group\[3\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 90320 2184 ) FS ;
    - u_bank0.g_group\[3\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 54600 2184 ) S ;
    - u_bank0.u_lru.u_macro fakeregfile_128x64 + FIXED ( 117840 91488 ) N ;
    - u_bank1.g_group\[0\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 230054 130368 ) N ;
    - u_bank1.g_group\[0\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 194334 130368 ) FN ;
    - u_bank1.g_group\[1\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 282494 130368 ) N ;
    - u_bank1.g_group\[1\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 246774 130368 ) FN ;
    - u_bank1.g_group\[2\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 230054 2184 ) FS ;
    - u_bank1.g_group\[2\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 194334 2184 ) S ;
    - u_bank1.g_group\[3\].u_group.u_cv_sram.u_macro fakeram_256x128 + FIXED ( 282494 2184 ) FS ;
    - u_bank1.g_group\[3\].u_group.u_tag_sram.u_macro fakeram_256x128 + FIXED ( 246774 2184 ) S ;
    - u_bank1.u_lru.u_macro fakeregfile_128x64 + FIXED ( 175174 91488 ) FN ;
    - inj_taken$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 160000 145000 ) N ;
    - u_arb.older\[100\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 175392 43200 ) N ;
    - u_arb.older\[101\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 176796 41040 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150684 216498 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 155687 216540 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 188748 216498 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 108780 216498 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 153420 216498 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( inj_taken$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - chain_0 ( inj_taken$_SDFF_PP0_ QN ) ( u_arb.older\[100\]$_SDFFE_PP0P_ SI ) + USE SIGNAL
      + ROUTED M3 ( 160100 130000 ) ( 160100 150000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_arb.older\[100\]$_SDFFE_PP0P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
