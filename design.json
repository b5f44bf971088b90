{
  "top": "cru_chip",
  "files": [
    "rtl/cru_sync2.sv",
    "rtl/cru_reset_sync.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_pad_in.sv",
    "rtl/cru_pad_out.sv",
    "rtl/cru_sram_1p.sv",
    "rtl/cru_sram_2p.sv",
    "rtl/cru_link_rx.sv",
    "rtl/cru_in_fifo.sv",
    "rtl/cru_unpack.sv",
    "rtl/cru_gather.sv",
    "rtl/cru_interp.sv",
    "rtl/cru_binner.sv",
    "rtl/cru_resampler.sv",
    "rtl/cru_profile_buf.sv",
    "rtl/cru_link_tx.sv",
    "rtl/cru_spi.sv",
    "rtl/cru_regs.sv",
    "rtl/cru_tap.sv",
    "rtl/cru_bist.sv",
    "rtl/cru_core.sv",
    "rtl/cru_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "lin_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_cru_chip",
    "files": [
      "tests/tb_cru_chip.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=conflict",
      "+test=nopeak",
      "+test=framing",
      "+test=workload",
      "+test=backlog",
      "+test=spi",
      "+test=tap",
      "+test=powerup",
      "+test=resets",
      "+test=reset_sweep",
      "+test=profile_figures,queue_wait,run_stop,drop_count,drop_mark,grid_drain,profile_slots"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tests/model/cru_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cru_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
