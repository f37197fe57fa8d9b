# ============================================================================
# bad_floorplan.def  --  slice floorplan that breaks every floorplan target
# ============================================================================
# Square outline, banks unmirrored, a flop inside a keep-out and not swapped,
# engine and crossbar pins on the wrong edges, no power grid, no layers set.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wgr_slice ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 120000 120000 ) ;

ROW row_0 asap7sc7p5t 1080 1080 N DO 2100 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 2100 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 117570 N DO 2100 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 117840 FS DO 2100 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- g_bank_0.u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 20000 18000 ) N ;
- g_bank_1.u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 40000 18000 ) N ;
- g_bank_2.u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 60000 18000 ) FN ;
- g_bank_3.u_bank.u_sram.u_ram fakeram_256x128 + FIXED ( 80000 18000 ) FN ;
- u_nodemap.u_ram.u_ram fakeram7_256x32 + FIXED ( 1080 40000 ) N ;
- u_ingress.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 37000 40000 ) N ;
END COMPONENTS

PINS 4 ;
- eng_in_valid + NET eng_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 10020 0 ) N ;
- xb_tx_valid + NET xb_tx_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 30020 120000 ) S ;
- cfg_req_valid + NET cfg_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 50020 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 192 ) + PLACED ( 70020 0 ) N ;
END PINS

NETS 4 ;
- eng_in_valid ( PIN eng_in_valid ) ( u_ingress.valid_q D ) ;
- xb_tx_valid ( PIN xb_tx_valid ) ( u_ingress.valid_q QN ) ;
- cfg_req_valid ( PIN cfg_req_valid ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
