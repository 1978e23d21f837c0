{
  "top": "odc",
  "files": [
    "build/eco2/src/rtl/odc_pkg.sv",
    "build/eco2/src/rtl/dec_color.sv",
    "build/eco2/src/rtl/dec_fetch.sv",
    "build/eco2/src/rtl/dec_fifo.sv",
    "build/eco2/src/rtl/dec_group.sv",
    "build/eco2/src/rtl/dec_parse.sv",
    "build/eco2/src/rtl/dec_window.sv",
    "build/eco2/src/rtl/enc_code.sv",
    "build/eco2/src/rtl/enc_color.sv",
    "build/eco2/src/rtl/enc_framing.sv",
    "build/eco2/src/rtl/enc_group.sv",
    "build/eco2/src/rtl/enc_pack.sv",
    "build/eco2/src/rtl/enc_search.sv",
    "build/eco2/src/rtl/enc_stream.sv",
    "build/eco2/src/rtl/od_interp.sv",
    "build/eco2/src/rtl/od_table_access.sv",
    "build/eco2/src/rtl/odc_bist_collar.sv",
    "build/eco2/src/rtl/odc_clkrst.sv",
    "build/eco2/src/rtl/odc_clock_gate.sv",
    "build/eco2/src/rtl/odc_clock_mux.sv",
    "build/eco2/src/rtl/odc_dec.sv",
    "build/eco2/src/rtl/odc_enc.sv",
    "build/eco2/src/rtl/odc_linebuf.sv",
    "build/eco2/src/rtl/odc_mbist.sv",
    "build/eco2/src/rtl/odc_od.sv",
    "build/eco2/src/rtl/odc_regs.sv",
    "build/eco2/src/rtl/odc_reset_sync.sv",
    "build/eco2/src/rtl/odc_sm.sv",
    "build/eco2/src/rtl/odc_sync.sv",
    "build/eco2/src/rtl/odc_tap.sv",
    "build/eco2/src/rtl/regs_axi.sv",
    "build/eco2/src/rtl/regs_status.sv",
    "build/eco2/src/rtl/sm_pointers.sv",
    "build/eco2/src/rtl/sm_write_stream.sv",
    "build/eco2/src/rtl/sram_1p_256x32.sv",
    "build/eco2/src/rtl/sram_1p_512x64.sv",
    "build/eco2/src/rtl/sram_2p_512x32.sv",
    "build/eco2/src/rtl/odc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "aclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odc_tb",
    "files": [
      "build/eco2/src/tb/odc_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/eco2/src/model/odc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc",
      "eco/sdc/status_bundle.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}