{
  "top": "pampanga_rsc",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc_sync.sv",
    "rtl/rsc_reset_sync.sv",
    "rtl/rsc_clock_gate.sv",
    "rtl/rsc_sram_512x32.sv",
    "rtl/rsc_async_fifo.sv",
    "rtl/rsc_input_port.sv",
    "rtl/rsc_detector.sv",
    "rtl/rsc_segment_buffer.sv",
    "rtl/rsc_mac_lane.sv",
    "rtl/rsc_lag_correlator.sv",
    "rtl/rsc_normalizer.sv",
    "rtl/rsc_pair_context.sv",
    "rtl/rsc_peak_tracker.sv",
    "rtl/rsc_pipelined_multiplier.sv",
    "rtl/rsc_serial_divider.sv",
    "rtl/rsc_peak_unit.sv",
    "rtl/rsc_result_port.sv",
    "rtl/rsc_register_port.sv",
    "rtl/pampanga_rsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CK_CORE",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "CK_HOST",
      "period_ns": 26.667,
      "target_ns": 26.667
    },
    {
      "port": "CK_SMP",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "RST_CORE_N",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "RST_HOST_N",
      "active": "low",
      "sync": false
    },
    {
      "port": "RST_SMP_N",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_pampanga_rsc",
    "files": [
      "tb/rsc_model_pkg.sv",
      "tb/tb_pampanga_rsc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=same_index",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_host",
      "+test=errors",
      "+test=registers",
      "+test=table_race",
      "+test=extremes",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rsc_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pampanga_rsc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
