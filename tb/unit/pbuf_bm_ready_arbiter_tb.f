rtl/pbuf_bm_rotate.sv
rtl/pbuf_bm_ready_arbiter.sv
tests/cases/arbiter_fault/pbuf_bm_ready_arbiter_unfair.sv
tb/unit/pbuf_bm_ready_arbiter_tb.sv
