VERSION 5.8 ;
DESIGN hpic_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_bank0.u_mem.u_sram test_memory + FIXED ( 0 7560 ) N ;
END COMPONENTS
END DESIGN
