# ============================================================================
# parallel_arcs.lef : outline and pins of the two-arc block
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO parallel_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 2.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M2 ;
        RECT 0.00 0.20 0.10 0.24 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 0.00 0.60 0.10 0.64 ;
    END
  END d
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 0.00 1.00 0.10 1.04 ;
    END
  END a
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 2.06 0.20 2.16 0.24 ;
    END
  END q
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 2.06 1.00 2.16 1.04 ;
    END
  END y
END parallel_block

END LIBRARY
