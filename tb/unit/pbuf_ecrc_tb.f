rtl/pbuf_pkg.sv
rtl/pbuf_ecrc.sv
tb/unit/pbuf_ecrc_tb.sv
