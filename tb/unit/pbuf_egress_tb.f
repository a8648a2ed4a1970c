rtl/pbuf_pkg.sv
rtl/pbuf_clock_gate.sv
rtl/pbuf_ecrc.sv
rtl/pbuf_egress.sv
rtl/pbuf_egress_format.sv
rtl/pbuf_egress_issue.sv
rtl/pbuf_egress_land.sv
rtl/pbuf_egress_output.sv
rtl/pbuf_egress_pop.sv
rtl/pbuf_egress_release.sv
rtl/pbuf_egress_walk.sv
rtl/pbuf_secded_decode.sv
rtl/pbuf_secded_encode.sv
rtl/pbuf_secded_syndrome.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/unit/pbuf_egress_tb.sv
