{
  "top": "nanded_pbuf",
  "files": [
    "rtl/pbuf_pkg.sv",
    "rtl/pbuf_bank.sv",
    "rtl/pbuf_bm_chunk_list.sv",
    "rtl/pbuf_bm_credits.sv",
    "rtl/pbuf_bm_find_first.sv",
    "rtl/pbuf_bm_header_list.sv",
    "rtl/pbuf_bm_links.sv",
    "rtl/pbuf_bm_queues.sv",
    "rtl/pbuf_bm_ready_arbiter.sv",
    "rtl/pbuf_bm_rotate.sv",
    "rtl/pbuf_bm_small_fifo.sv",
    "rtl/pbuf_buffer_manager.sv",
    "rtl/pbuf_clock_div.sv",
    "rtl/pbuf_clock_gate.sv",
    "rtl/pbuf_csr.sv",
    "rtl/pbuf_csr_counter.sv",
    "rtl/pbuf_ecrc.sv",
    "rtl/pbuf_egress.sv",
    "rtl/pbuf_egress_format.sv",
    "rtl/pbuf_egress_issue.sv",
    "rtl/pbuf_egress_land.sv",
    "rtl/pbuf_egress_output.sv",
    "rtl/pbuf_egress_pop.sv",
    "rtl/pbuf_egress_release.sv",
    "rtl/pbuf_egress_walk.sv",
    "rtl/pbuf_ingress.sv",
    "rtl/pbuf_ingress_frame.sv",
    "rtl/pbuf_ingress_record.sv",
    "rtl/pbuf_reset_sync.sv",
    "rtl/pbuf_rf_128x64.sv",
    "rtl/pbuf_rf_32x46.sv",
    "rtl/pbuf_rx_capture.sv",
    "rtl/pbuf_rx_fifo.sv",
    "rtl/pbuf_secded_decode.sv",
    "rtl/pbuf_secded_encode.sv",
    "rtl/pbuf_secded_syndrome.sv",
    "rtl/pbuf_sram_256x256.sv",
    "rtl/pbuf_sram_256x32.sv",
    "rtl/pbuf_sync.sv",
    "rtl/nanded_pbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.66667, "target_ns": 0.66667},
    {"port": "rx_fclk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_fclk3", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx0_rst_n", "active": "low", "sync": false},
    {"port": "rx1_rst_n", "active": "low", "sync": false},
    {"port": "rx2_rst_n", "active": "low", "sync": false},
    {"port": "rx3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pbuf_tb",
    "files": [
      "model/pbuf_model_pkg.sv",
      "tb/pbuf_tb_link.sv",
      "tb/pbuf_tb_egress.sv",
      "tb/pbuf_tb_axi.sv",
      "tb/pbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=small +seed=3",
      "+test=mps +seed=16",
      "+test=errors +seed=5",
      "+test=ecc +seed=6",
      "+test=order +seed=7",
      "+test=rx_reset +seed=8",
      "+test=core_reset +seed=9",
      "+test=cfg_reset +seed=10",
      "+test=axi +seed=11",
      "+test=banks +seed=12",
      "+test=line_rate +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbuf_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeram7_256x32", "fakeregfile_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
