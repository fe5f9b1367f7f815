# -----------------------------------------------------------------------------
# views_abstract_bad.lef : abstract with the grid pins on TopMetal1
# -----------------------------------------------------------------------------
# Obstructions stop at Metal3, and only three signal pins are given.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mpcp_dba
  FOREIGN mpcp_dba 0 0 ;
  CLASS BLOCK ;
  SIZE 1813.44 BY 1402.38 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  906.5 0 906.7 0.72 ;
    END
  END core_clk
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.1 0.72 400.3 ;
    END
  END rx_valid
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1812.72 700.1 1813.44 700.3 ;
    END
  END tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10.08 98.44 1803.36 100.64 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  10.08 123.64 1803.36 125.84 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  1 1 1812.44 1401.38 ;
    LAYER Metal2 ;
      RECT  1 1 1812.44 1401.38 ;
    LAYER Metal3 ;
      RECT  1 1 1812.44 1401.38 ;
  END
END mpcp_dba

END LIBRARY
