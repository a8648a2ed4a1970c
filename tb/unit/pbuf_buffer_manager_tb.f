rtl/pbuf_pkg.sv
rtl/pbuf_bm_chunk_list.sv
rtl/pbuf_bm_credit_limit.sv
rtl/pbuf_bm_credits.sv
rtl/pbuf_bm_find_first.sv
rtl/pbuf_bm_header_list.sv
rtl/pbuf_bm_links.sv
rtl/pbuf_bm_queues.sv
rtl/pbuf_bm_ready_arbiter.sv
rtl/pbuf_bm_rotate.sv
rtl/pbuf_bm_small_fifo.sv
rtl/pbuf_buffer_manager.sv
rtl/pbuf_rf_128x64.sv
tb/macros/fakeregfile_128x64.sv
tb/unit/pbuf_buffer_manager_tb.sv
