{
  "top": "pcd_top",
  "files": [
    "rtl/pcd_pkg.sv",
    "rtl/pcd_sync.sv",
    "rtl/pcd_sram_256x64.sv",
    "rtl/pcd_sram_256x32.sv",
    "rtl/pcd_unpacker.sv",
    "rtl/pcd_code_parser.sv",
    "rtl/pcd_table_builder.sv",
    "rtl/pcd_ctxmap_decoder.sv",
    "rtl/pcd_table_store.sv",
    "rtl/pcd_lookup.sv",
    "rtl/pcd_mbist.sv",
    "rtl/pcd_wsp.sv",
    "rtl/pcd_slice.sv",
    "rtl/pcd_reset_sync.sv",
    "rtl/pcd_clock_gate.sv",
    "rtl/pcd_clock_mux.sv",
    "rtl/pcd_cfg_parser.sv",
    "rtl/pcd_dispatch.sv",
    "rtl/pcd_lane_fifo.sv",
    "rtl/pcd_tap.sv",
    "rtl/pcd_top.sv",
    "models/BUFx2_ASAP7_75t_R.sv",
    "models/ICGx1_ASAP7_75t_R.sv",
    "models/AO22x2_ASAP7_75t_R.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "tap_tck",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcd_tb",
    "files": [
      "tb/pcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=literal_loop",
      "+test=real +seed=2",
      "+test=directed",
      "+test=overflow +seed=4",
      "+test=stalls +seed=3",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tap",
      "+test=returns",
      "+test=backlog",
      "+test=reset_timing +case=resets +ram_stuck_cell"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "pcd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcd_top/settings.tcl",
    "sdc": [
      "constraints/pcd_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
