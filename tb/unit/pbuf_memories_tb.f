rtl/pbuf_rf_128x64.sv
rtl/pbuf_rf_32x46.sv
rtl/pbuf_sram_256x256.sv
rtl/pbuf_sram_256x32.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_32x46.sv
tb/unit/pbuf_memories_tb.sv
