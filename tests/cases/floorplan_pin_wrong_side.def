VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apolda_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 135000 ) ( 135000 135000 ) ( 135000 54000 ) ( 270000 54000 ) ( 270000 0 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 135000 72 ) N ;
    - tx_tdata[0] + NET tx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 40000 ) N ;
    - rx_tdata[3] + NET rx_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 60000 134928 ) N ;
    - out_tdata[0] + NET out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 250000 72 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 10000 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - tx_tdata[0] ( PIN tx_tdata[0] ) + USE SIGNAL ;
    - rx_tdata[3] ( PIN rx_tdata[3] ) + USE SIGNAL ;
    - out_tdata[0] ( PIN out_tdata[0] ) + USE SIGNAL ;
    - paddr[0] ( PIN paddr[0] ) + USE SIGNAL ;
END NETS
END DESIGN
