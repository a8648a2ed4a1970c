rtl/pbuf_reset_sync.sv
rtl/pbuf_sync.sv
tb/unit/pbuf_reset_sync_tb.sv
