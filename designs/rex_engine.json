{
  "top": "rex_engine",
  "files": [
    "rtl/rex_pkg.sv",
    "rtl/lib/rex_clock_gate.sv",
    "rtl/lib/rex_context_ram.sv",
    "rtl/lib/rex_regfile_128x64.sv",
    "rtl/lib/rex_sram_256x32.sv",
    "rtl/lib/rex_sram_256x64.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rex_cluster_tb",
    "files": [
      "rtl/lib/rex_clock_mux.sv",
      "rtl/lib/rex_reset_sync.sv",
      "rtl/lib/rex_sync.sv",
      "rtl/top/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hop_runs"
    ],
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload",
      "+test=seven_flows",
      "+test=crowded",
      "+test=hop_runs",
      "+test=fairness",
      "+test=messages",
      "+test=reload",
      "+test=stalls",
      "+test=resets",
      "+test=hop_order +seed=1",
      "+test=random +seed=1",
      "+test=group_race_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rex_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.mk",
    "sdc": [
      "constraints/rex_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_steps_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
