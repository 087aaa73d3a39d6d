{
  "top": "rems_trig",
  "files": [
    "build/rems_trig_eco/src/rtl/rems_pkg.sv",
    "build/rems_trig_eco/src/rtl/tile_pkg.sv",
    "build/rems_trig_eco/src/rtl/sync_bit.sv",
    "build/rems_trig_eco/src/rtl/clock_gate.sv",
    "build/rems_trig_eco/src/rtl/apb_bridge.sv",
    "build/rems_trig_eco/src/rtl/core_bridge.sv",
    "build/rems_trig_eco/src/rtl/core_regs.sv",
    "build/rems_trig_eco/src/rtl/decoded_output.sv",
    "build/rems_trig_eco/src/rtl/input_stage.sv",
    "build/rems_trig_eco/src/rtl/lms_update.sv",
    "build/rems_trig_eco/src/rtl/nbr_exchange.sv",
    "build/rems_trig_eco/src/rtl/pass_through.sv",
    "build/rems_trig_eco/src/rtl/pattern_trigger.sv",
    "build/rems_trig_eco/src/rtl/sample_regfile.sv",
    "build/rems_trig_eco/src/rtl/slot_valid.sv",
    "build/rems_trig_eco/src/rtl/tile_booth_encoder.sv",
    "build/rems_trig_eco/src/rtl/tile_csa_tree.sv",
    "build/rems_trig_eco/src/rtl/tile_ctle.sv",
    "build/rems_trig_eco/src/rtl/tile_ffe.sv",
    "build/rems_trig_eco/src/rtl/tile_round_saturate.sv",
    "build/rems_trig_eco/src/rtl/tile_slicer.sv",
    "build/rems_trig_eco/src/rtl/tile_tap_recoder.sv",
    "build/rems_trig_eco/src/rtl/rems_tile.sv",
    "build/rems_trig_eco/src/rtl/rems_trig.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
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
    "top": "rems_tb",
    "files": [
      "build/rems_trig_eco/src/tb/rems_model.sv",
      "build/rems_trig_eco/src/tb/rems_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/100fs",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=registers,holdoff_registers",
      "+test=resets_core +seed=1 +verilator+rand+reset+2",
      "+test=resets_apb +seed=2 +verilator+rand+reset+2",
      "+test=resets_both +seed=3 +verilator+rand+reset+2",
      "+test=gaps,taps",
      "+test=lms",
      "+test=cursor,extremes",
      "+test=carries,review",
      "+test=holdoff_timing,holdoff_control",
      "+test=holdoff_resets +seed=4 +verilator+rand+reset+2",
      "+test=holdoff_max"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rems_trig_eco/src/tb/rems_model.sv",
  "macros": [
    "rems_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rems_trig/config.mk",
    "sdc": [
      "flow/constraints/rems_trig_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
