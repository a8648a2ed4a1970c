# Layout of a small stand-in for the block: outline, pins and the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nanded_pbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 32000 ) ;
PINS 20 ;
    - rx0_data[0] + NET rx0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 2000 ) N ;
    - rx0_data[1] + NET rx0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 4000 ) N ;
    - rx0_frame[0] + NET rx0_frame[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 6000 ) N ;
    - rx0_frame[1] + NET rx0_frame[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 8000 ) N ;
    - rx_fclk0 + NET rx_fclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 10000 ) N ;
    - fc0_hdr_grant[0] + NET fc0_hdr_grant[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 12000 ) N ;
    - fc0_hdr_grant[1] + NET fc0_hdr_grant[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 14000 ) N ;
    - fc0_hdr_grant[2] + NET fc0_hdr_grant[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 0 16000 ) N ;
    - eg0_data[0] + NET eg0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 19900 2000 ) N ;
    - eg0_data[1] + NET eg0_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 19900 4000 ) N ;
    - eg0_valid + NET eg0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 19900 6000 ) N ;
    - eg0_ready + NET eg0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 19900 8000 ) N ;
    - eg0_np_stall + NET eg0_np_stall + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 0 ) ( 100 20 )
        + PLACED ( 19900 10000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 20 100 )
        + PLACED ( 2000 0 ) N ;
    - cfg_phase + NET cfg_phase + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 20 100 )
        + PLACED ( 4000 0 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 20 100 )
        + PLACED ( 6000 0 ) N ;
    - s_axil_awready + NET s_axil_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 20 100 )
        + PLACED ( 8000 0 ) N ;
    - s_axil_awvalid + NET s_axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 20 100 )
        + PLACED ( 10000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 13600 25600 ) ( 20000 32000 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN
