VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfp_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 500000 ) ;
COMPONENTS 1 ;
    - u_inv sg13g2_inv_1 + PLACED ( 100800 102060 ) N ;
END COMPONENTS
NETS 1 ;
    - net_a ( u_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
