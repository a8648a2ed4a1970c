rtl/pbuf_pkg.sv
rtl/pbuf_reset_sync.sv
rtl/pbuf_rf_32x46.sv
rtl/pbuf_rx_capture.sv
rtl/pbuf_rx_fifo.sv
rtl/pbuf_sync.sv
tb/macros/fakeregfile_32x46.sv
tb/unit/pbuf_rx_fifo_tb.sv
