# Outline of release 1.1 (die box and the notch blockage), written by hand from its final DEF, for the floorplan check of a grade that keeps that outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apolda_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 274320 137160 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 137160 54864 ) ( 274320 137160 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
