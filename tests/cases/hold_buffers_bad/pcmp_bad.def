VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 12 ;
    - u_regs.decode_0 test_nand2 + PLACED ( 0 0 ) N ;
    - u_regs.decode_1 test_nand2 + PLACED ( 1840 0 ) N ;
    - u_regs.decode_2 test_nand2 + PLACED ( 3680 0 ) N ;
    - u_regs.decode_3 test_nand2 + PLACED ( 5520 0 ) N ;
    - rebuffer12 test_buffer + PLACED ( 7360 0 ) N ;
    - hold21 test_delay + SOURCE TIMING + PLACED ( 0 2720 ) FS ;
    - hold22 test_delay + SOURCE TIMING + PLACED ( 3680 2720 ) FS ;
    - hold40 test_buffer + SOURCE TIMING + PLACED ( 7360 2720 ) FS ;
    - rebuffer30 test_buffer + SOURCE TIMING + PLACED ( 8740 2720 ) FS ;
    - FILLER_0 test_fill + SOURCE DIST + PLACED ( 0 5440 ) N ;
    - TAP_0 test_tap + SOURCE DIST + FIXED ( 0 8160 ) N ;
    - u_apb.ready_hold test_missing + PLACED ( 3680 8160 ) N ;
END COMPONENTS
END DESIGN
