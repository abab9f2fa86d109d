{
  "top": "kinneret_chip",
  "files": [
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/test_ctrl.sv",
    "rtl/fe_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/window_half.sv",
    "rtl/sample_window.sv",
    "rtl/spi_slave.sv",
    "rtl/host_bridge.sv",
    "rtl/time_mark.sv",
    "rtl/scheduler.sv",
    "rtl/state_access.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_gen.sv",
    "rtl/correlator.sv",
    "rtl/accumulator.sv",
    "rtl/dump_ctrl.sv",
    "rtl/kinneret_core.sv",
    "rtl/kinneret_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fe0_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "fe1_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kinneret_tb",
    "files": [
      "tb/kinneret_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dump_all",
      "+test=codes+wrap",
      "+test=epochs",
      "+test=snapshot",
      "+test=host_writes",
      "+test=spi",
      "+test=chip_reset+tm_reset",
      "+test=soft_reset",
      "+test=time_mark+overrun +verilator+rand+reset+2 +verilator+seed+2",
      "+test=time_mark+scheduler +verilator+rand+reset+2 +verilator+seed+3",
      "+test=time_mark+drift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kinneret_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
