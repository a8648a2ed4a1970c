rtl/pbuf_pkg.sv
rtl/pbuf_clock_gate.sv
rtl/pbuf_ingress.sv
rtl/pbuf_ingress_frame.sv
rtl/pbuf_ingress_record.sv
rtl/pbuf_secded_encode.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/unit/pbuf_ingress_tb.sv
