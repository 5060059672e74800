VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - u_tap sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 1000 2720 ) N ;
    - u_nand sky130_fd_sc_hd__nand2_1 + PLACED ( 2000 2720 ) N ;
    - u_strong sky130_fd_sc_hd__inv_16 + PLACED ( 4000 2720 ) N ;
    - u_fill sky130_fd_sc_hd__fill_2 + SOURCE DIST + PLACED ( 9000 2720 ) N ;
END COMPONENTS
END DESIGN
