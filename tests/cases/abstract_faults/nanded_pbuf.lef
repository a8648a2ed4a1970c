# Abstract of a small stand-in for the block, with faults
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nanded_pbuf
  CLASS BLOCK ;
  SIZE 20 BY 32 ;
  PIN rx0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 2 0.1 2.02 ;
    END
  END rx0_data[0]
  PIN rx0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4 0.1 4.02 ;
    END
  END rx0_data[1]
  PIN rx0_frame[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6 0.1 6.02 ;
    END
  END rx0_frame[0]
  PIN rx0_frame[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8 0.1 8.02 ;
    END
  END rx0_frame[1]
  PIN rx_fclk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.1 10.02 ;
    END
  END rx_fclk0
  PIN fc0_hdr_grant[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.1 12.02 ;
    END
  END fc0_hdr_grant[0]
  PIN fc0_hdr_grant[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14 0.1 14.02 ;
    END
  END fc0_hdr_grant[1]
  PIN fc0_hdr_grant[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16 0.1 16.02 ;
    END
  END fc0_hdr_grant[2]
  PIN eg0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 2 20 2.02 ;
    END
  END eg0_data[0]
  PIN eg0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.1 20.02 ;
    END
  END eg0_data[1]
  PIN eg0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 6 20 6.02 ;
    END
  END eg0_valid
  PIN eg0_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 8 20 8.02 ;
    END
  END eg0_ready
  PIN eg0_np_stall
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 10 20 10.02 ;
    END
  END eg0_np_stall
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.02 0.1 ;
    END
  END core_clk
  PIN cfg_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 0 4.02 0.1 ;
    END
  END cfg_phase
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.02 0.1 ;
    END
  END irq
  PIN s_axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 0 8.02 0.1 ;
    END
  END s_axil_awready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 0 10.02 0.1 ;
    END
  END s_axil_awvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 2 32 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 32 ;
    LAYER M2 ;
     RECT  0 0 20 32 ;
    LAYER M3 ;
     RECT  0 0 20 32 ;
    LAYER M4 ;
     RECT  0 0 20 32 ;
    LAYER M5 ;
     RECT  0 0 20 32 ;
    LAYER M6 ;
     RECT  0 0 20 32 ;
    LAYER M7 ;
     RECT  0 0 20 32 ;
    LAYER M8 ;
     RECT  0 0 20 32 ;
    LAYER M9 ;
     RECT  0 0 20 32 ;
    LAYER OVERLAP ;
     RECT  0 0 20 32 ;
  END
END nanded_pbuf
END LIBRARY
