{
  "top": "rex_cluster",
  "files": [
    "rtl/rex_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 1.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rex_cluster_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hop_runs"
    ],
    "plusargs": [
      "+test=workload",
      "+test=seven_flows",
      "+test=crowded",
      "+test=test_clock",
      "+test=fairness",
      "+test=apb_timing",
      "+test=reload",
      "+test=stalls",
      "+test=resets",
      "+test=spine",
      "+test=random +seed=1",
      "+test=idle_records"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rex_model_pkg.sv",
  "macros": [
    "rex_engine",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/cluster.mk",
    "sdc": [
      "constraints/rex_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
