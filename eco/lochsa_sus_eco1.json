{
  "top": "lochsa_sus",
  "files": [
    "build/lochsa_sus_eco1/src/rtl/sus_clock_gate.v",
    "build/lochsa_sus_eco1/src/rtl/sus_sram.v",
    "build/lochsa_sus_eco1/src/rtl/sus_reset.v",
    "build/lochsa_sus_eco1/src/rtl/sus_config.v",
    "build/lochsa_sus_eco1/src/rtl/sus_loader.v",
    "build/lochsa_sus_eco1/src/rtl/sus_lane.v",
    "build/lochsa_sus_eco1/src/rtl/sus_rsqrt.v",
    "build/lochsa_sus_eco1/src/rtl/sus_basis.v",
    "build/lochsa_sus_eco1/src/rtl/sus_select.v",
    "build/lochsa_sus_eco1/src/rtl/sus_control.v",
    "build/lochsa_sus_eco1/src/rtl/sus_results.v",
    "build/lochsa_sus_eco1/src/rtl/lochsa_sus.v"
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
      "build/lochsa_sus_eco1/src/tb/lochsa_sus_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lochsa_sus_eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=config +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=malformed +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=zero +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=drop +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=onemacro +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=first +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=random +seed=2 +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=reset_load +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=reset_select +cases=build/lochsa_sus_eco1/src/tests/cases",
      "+test=reset_result +cases=build/lochsa_sus_eco1/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/lochsa_sus_eco1/src/model/sus_model.py",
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
