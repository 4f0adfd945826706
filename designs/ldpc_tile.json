{
  "top": "ldpc_tile",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_tile_rotator.sv",
    "rtl/ldpc_tile_stager.sv",
    "rtl/ldpc_tile_rotator_array.sv",
    "rtl/ldpc_tile_syndrome.sv",
    "rtl/ldpc_tile_closure.sv",
    "rtl/ldpc_tile_output.sv",
    "rtl/ldpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tile_tb",
    "files": [
      "tb/ldpc_ref_pkg.sv",
      "tb/ldpc_gate_pkg.sv",
      "tb/ldpc_gate_monitor.sv",
      "tb/ldpc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=back_to_back",
      "+test=gaps",
      "+test=start_any",
      "+test=reset",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_tile.sdc"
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
