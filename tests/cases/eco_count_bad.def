VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - u_merge.tie_ge\[1\]$_DFFE_PN0P_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1380 2720 ) N ;
    - eco_cell_1 sky130_fd_sc_hd__o21a_1 + PLACED 1840 2720 N ;
    - eco_cell_2 sky130_fd_sc_hd__inv_2 + PLACED ( 2300 2720 ) FS ;
END COMPONENTS
END DESIGN
