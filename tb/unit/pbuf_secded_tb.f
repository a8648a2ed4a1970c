rtl/pbuf_pkg.sv
rtl/pbuf_secded_decode.sv
rtl/pbuf_secded_encode.sv
rtl/pbuf_secded_syndrome.sv
tb/unit/pbuf_secded_tb.sv
