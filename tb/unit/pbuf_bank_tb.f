rtl/pbuf_pkg.sv
rtl/pbuf_bank.sv
rtl/pbuf_clock_gate.sv
rtl/pbuf_secded_encode.sv
rtl/pbuf_secded_syndrome.sv
rtl/pbuf_sram_256x256.sv
rtl/pbuf_sram_256x32.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram7_256x32.sv
tb/unit/pbuf_bank_tb.sv
