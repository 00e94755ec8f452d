# Abstract of a small block for the abstract check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 15.12 0.084 15.144 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.32 0.084 16.344 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.416 0.084 16.44 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        POLYGON  10.08 0 10.104 0 10.104 0.2 10.2 0.2 10.2 0.224 10.08 0.224 ;
    END
  END dout
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.096 0 12.12 0.084 ;
    END
    PORT
      LAYER M4 ;
        RECT  0 12.096 0.084 12.12 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3 1.071 7 29.169 ;
        RECT  13 1.071 17 29.169 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8 1.071 12 29.169 ;
        RECT  18 1.071 22 29.169 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  30.32 20.24 40.32 30.24 ;
    LAYER M1 ;
     RECT  0 0 40.32 30.24 ;
    LAYER RVTN ;
     RECT  0 0 40.32 30.24 ;
  END
END abstract_case

MACRO abstract_cell
  CLASS BLOCK ;
  SIZE 1 BY 1 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT  0 0 0.1 0.1 ;
    END
  END a
END abstract_cell

END LIBRARY
