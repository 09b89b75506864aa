VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000000 4000000 ) ;
COMPONENTS 2 ;
    - u_part1 ewa_part + FIXED ( 430560 430920 ) N ;
    - u_part2 ewa_part + FIXED ( 1498720 430920 ) N ;
END COMPONENTS
END DESIGN
