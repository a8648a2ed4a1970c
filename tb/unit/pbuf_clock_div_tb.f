rtl/pbuf_clock_div.sv
rtl/pbuf_sync.sv
tb/cells/AO22x2_ASAP7_75t_R.sv
tb/cells/BUFx4_ASAP7_75t_R.sv
tb/cells/DFFHQNx1_ASAP7_75t_R.sv
tb/unit/pbuf_clock_div_tb.sv
