rtl/pbuf_bm_rotate.sv
rtl/pbuf_bm_ready_arbiter.sv
tb/unit/pbuf_bm_ready_arbiter_tb.sv
