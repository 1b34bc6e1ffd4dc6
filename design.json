{
  "top": "lochsa_sus",
  "files": [
    "rtl/sus_clock_gate.v",
    "rtl/sus_sram.v",
    "rtl/sus_reset.v",
    "rtl/sus_config.v",
    "rtl/sus_loader.v",
    "rtl/sus_lane.v",
    "rtl/sus_rsqrt.v",
    "rtl/sus_basis.v",
    "rtl/sus_select.v",
    "rtl/sus_control.v",
    "rtl/sus_results.v",
    "rtl/lochsa_sus.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lochsa_sus_tb",
    "files": [
      "tb/lochsa_sus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=malformed",
      "+test=zero",
      "+test=drop",
      "+test=onemacro",
      "+test=first",
      "+test=random +seed=2",
      "+test=reset_load",
      "+test=reset_select",
      "+test=reset_result"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sus_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/lochsa_sus_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_selection_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
