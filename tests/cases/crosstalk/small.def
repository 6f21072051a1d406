VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - clock_leaf ( driver_a X ) + USE CLOCK ;
    - data_a ( load_a A ) + USE SIGNAL ;
    - data_b + USE SIGNAL ;
END NETS
END DESIGN
