# Bad slice floorplan for the floorplan check: a FIFO macro turned away from its
# partner, a cell inside a macro keep-out, a west pin on the south edge, and
# scan chains that never reach their outputs.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 69120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1816 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 FS DO 1816 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_flow.u_flow_mem0.u_macro fakeregfile_128x64 + FIXED ( 1080 34416 ) FN ;
- u_flow.u_flow_mem1.u_macro fakeregfile_128x64 + FIXED ( 25100 34416 ) N ;
- u_fifo.u_fifo_mem0.u_macro fakeregfile_128x64 + FIXED ( 33892 34416 ) FN ;
- u_fifo.u_fifo_mem1.u_macro fakeregfile_128x64 + FIXED ( 57912 34416 ) FN ;
- u_fifo.u_fifo_mem2.u_macro fakeregfile_128x64 + FIXED ( 66704 34416 ) FN ;
- u_fifo.u_fifo_mem3.u_macro fakeregfile_128x64 + FIXED ( 90724 34416 ) N ;
- u_merge.mrg_e_valid SDFHx1_ASAP7_75t_R + PLACED ( 45000 20250 ) N ;
- scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 95000 20250 ) N ;
- intruder BUFx2_ASAP7_75t_R + PLACED ( 10000 33750 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 50124 120 ) N ;
- enq_w_valid + NET enq_w_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 20004 120 ) N ;
- enq_e_valid + NET enq_e_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 100104 10092 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 5100 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 100104 5100 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_merge.mrg_e_valid CLK ) ( scan_lockup_0 CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_merge.mrg_e_valid SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
- enq_w_valid ( PIN enq_w_valid ) ( intruder A ) + USE SIGNAL ;
- enq_e_valid ( PIN enq_e_valid ) ( intruder Y ) + USE SIGNAL ;
END NETS
END DESIGN
