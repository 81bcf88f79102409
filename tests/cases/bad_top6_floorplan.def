VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phuket_afq6 ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 476550 190620 ) ;

COMPONENTS 6 ;
    - u_afq.u_slice_0 afq_slice + FIXED ( 10368 115000 ) N ;
    - u_afq.u_slice_1 afq_slice + FIXED ( 132720 115000 ) N ;
    - u_afq.u_slice_2 afq_slice + FIXED ( 255024 115000 ) N ;
    - u_afq.u_slice_3 afq_slice + FIXED ( 10368 5160 ) FS ;
    - u_afq.u_slice_4 afq_slice + FIXED ( 132720 5160 ) FS ;
    - u_afq.u_slice_5 afq_slice + FIXED ( 255024 5160 ) FS ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 238272 190500 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 95388 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 96348 ) N ;
    - deq_valid + NET deq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 476430 95388 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M9 ( -500 -500 ) ( 500 500 )
        + FIXED ( 238272 95310 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1000 + SHAPE STRIPE ( 10000 95310 ) ( 466000 95310 )
      NEW M9 1000 + SHAPE STRIPE ( 238272 10000 ) ( 238272 180000 ) ;
END SPECIALNETS

NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - enq_valid ( PIN enq_valid ) + USE SIGNAL
      + ROUTED M4 ( 120 95388 ) ( 20000 * ) ;
    - reg_ack ( PIN reg_ack ) + USE SIGNAL ;
    - deq_valid ( PIN deq_valid ) + USE SIGNAL ;
END NETS

END DESIGN
