{
  "top": "odc",
  "files": [
    "rtl/odc_pkg.sv",
    "rtl/dec_color.sv",
    "rtl/dec_fetch.sv",
    "rtl/dec_fifo.sv",
    "rtl/dec_group.sv",
    "rtl/dec_parse.sv",
    "rtl/dec_window.sv",
    "rtl/enc_code.sv",
    "rtl/enc_color.sv",
    "rtl/enc_framing.sv",
    "rtl/enc_group.sv",
    "rtl/enc_pack.sv",
    "rtl/enc_search.sv",
    "rtl/enc_stream.sv",
    "rtl/od_interp.sv",
    "rtl/od_table_access.sv",
    "rtl/odc_bist_collar.sv",
    "rtl/odc_clkrst.sv",
    "rtl/odc_clock_gate.sv",
    "rtl/odc_clock_mux.sv",
    "rtl/odc_dec.sv",
    "rtl/odc_enc.sv",
    "rtl/odc_linebuf.sv",
    "rtl/odc_mbist.sv",
    "rtl/odc_od.sv",
    "rtl/odc_regs.sv",
    "rtl/odc_reset_sync.sv",
    "rtl/odc_sm.sv",
    "rtl/odc_sync.sv",
    "rtl/odc_tap.sv",
    "rtl/regs_axi.sv",
    "rtl/regs_status.sv",
    "rtl/sm_pointers.sv",
    "rtl/sm_write_stream.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/odc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "aclk", "period_ns": 17.02, "target_ns": 17.02},
    {"port": "tck", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "odc_tb",
    "files": ["tb/odc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=natural",
      "+test=reload",
      "+test=frames",
      "+test=overflow",
      "+test=starve",
      "+test=resets",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=bist",
      "+test=tap",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/odc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
