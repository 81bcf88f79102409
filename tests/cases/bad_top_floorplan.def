VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phuket_afq ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 487080 194940 ) ;

COMPONENTS 8 ;
    - u_slice_0 afq_slice + FIXED ( 10368 116400 ) N ;
    - u_slice_1 afq_slice + FIXED ( 129552 116400 ) N ;
    - u_slice_2 afq_slice + FIXED ( 258736 116400 ) N ;
    - u_slice_3 afq_slice + FIXED ( 367920 116400 ) N ;
    - u_slice_4 afq_slice + FIXED ( 10368 5160 ) FS ;
    - u_slice_5 afq_slice + FIXED ( 129552 5160 ) N ;
    - u_slice_6 afq_slice + FIXED ( 248736 5160 ) FS ;
    - u_slice_7 afq_slice + FIXED ( 367920 5160 ) FS ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 100044 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 95388 ) N ;
    - deq_valid + NET deq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 112956 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 96348 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M6 ( -500 -500 ) ( 500 500 )
        + FIXED ( 243540 97470 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 1000 + SHAPE STRIPE ( 10000 97470 ) ( 477000 97470 ) ;
END SPECIALNETS

NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - enq_valid ( PIN enq_valid ) + USE SIGNAL
      + ROUTED M8 ( 120 95388 ) ( 20000 * ) ;
    - deq_valid ( PIN deq_valid ) + USE SIGNAL ;
    - reg_ack ( PIN reg_ack ) + USE SIGNAL ;
END NETS

END DESIGN
