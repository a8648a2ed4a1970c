rtl/pbuf_clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/unit/pbuf_clock_gate_tb.sv
