VERSION 5.8 ;
MACRO sram_case
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN A_ADDR[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 12.4163 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.20085 LAYER Metal2 ;
      ANTENNAMAXAREACAR 20.5 LAYER Metal2 ;
      ANTENNAMAXAREACAR 62.724919 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT 37.22 0 37.48 0.26 ;
    END
  END A_ADDR[7]
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.4 LAYER Metal2 ;
      ANTENNAMAXAREACAR 21.093851 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 47.22 0 47.48 0.26 ;
    END
  END A_CLK
END sram_case
END LIBRARY
