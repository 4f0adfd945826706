{
  "top": "ldpc_top",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_clock_mux.sv",
    "rtl/ldpc_sync.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_tile_rotator.sv",
    "rtl/ldpc_tile_stager.sv",
    "rtl/ldpc_tile_rotator_array.sv",
    "rtl/ldpc_tile_syndrome.sv",
    "rtl/ldpc_tile_closure.sv",
    "rtl/ldpc_tile_output.sv",
    "rtl/ldpc_tile.sv",
    "rtl/ldpc_top_test_control.sv",
    "rtl/ldpc_top_ahb.sv",
    "rtl/ldpc_top_counters.sv",
    "rtl/ldpc_top_tile_control.sv",
    "rtl/ldpc_top_input_stage.sv",
    "rtl/ldpc_top_output_stage.sv",
    "rtl/ldpc_top_scan_retime.sv",
    "rtl/ldpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "hclk",
      "period_ns": 1.333,
      "target_ns": 1.333
    },
    {
      "port": "shift_clk0",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "shift_clk1",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "shift_clk2",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "shift_clk3",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_top_tb",
    "files": [
      "tb/ldpc_ref_pkg.sv",
      "tb/ldpc_gate_pkg.sv",
      "tb/ldpc_gate_monitor.sv",
      "tb/ldpc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=capture",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=resets_all",
      "+test=snapshot",
      "+test=enable",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "ldpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
