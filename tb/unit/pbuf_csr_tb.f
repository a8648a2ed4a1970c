rtl/pbuf_pkg.sv
rtl/pbuf_csr.sv
rtl/pbuf_csr_counter.sv
tb/unit/pbuf_csr_tb.sv
