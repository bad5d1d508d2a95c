VERSION 5.8 ;
DESIGN hpic_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 400000 ) ;
COMPONENTS 4 ;
    - u_part0 hpic_part + FIXED ( 40000 130000 ) N ;
    - u_part1 hpic_part + FIXED ( 40000 40000 ) N ;
    - u_part2 hpic_part + FIXED ( 40000 220000 ) N ;
    - u_part3 hpic_part + FIXED ( 40000 315000 ) N ;
END COMPONENTS
END DESIGN
