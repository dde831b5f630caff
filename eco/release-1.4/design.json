{
  "top": "snoop_ring",
  "files": [
    "build/release-1.4/src/rtl/clock_gate.v",
    "build/release-1.4/src/rtl/secded_enc.v",
    "build/release-1.4/src/rtl/secded_dec.v",
    "build/release-1.4/src/rtl/stop_queue.v",
    "build/release-1.4/src/rtl/stop_insert.v",
    "build/release-1.4/src/rtl/stop_snoop.v",
    "build/release-1.4/src/rtl/stop_table.v",
    "build/release-1.4/src/rtl/stop_records.v",
    "build/release-1.4/src/rtl/stop_launch.v",
    "build/release-1.4/src/rtl/stop_merge.v",
    "build/release-1.4/src/rtl/stop_resolve.v",
    "build/release-1.4/src/rtl/stop_rail.v",
    "build/release-1.4/src/rtl/ring_stop.v",
    "build/release-1.4/src/rtl/agent_port.v",
    "build/release-1.4/src/rtl/apb_regs.v",
    "build/release-1.4/src/rtl/cfg_shadow.v",
    "build/release-1.4/src/rtl/iso_clamp.v",
    "build/release-1.4/src/rtl/iso_clamp_high.v",
    "build/release-1.4/src/rtl/iso_control.v",
    "build/release-1.4/src/rtl/power_seq.v",
    "build/release-1.4/src/rtl/reset_pipe.v",
    "build/release-1.4/src/rtl/reset_sync.v",
    "build/release-1.4/src/rtl/ring_status.v",
    "build/release-1.4/src/rtl/sync_cell.v",
    "build/release-1.4/src/rtl/snoop_ring.v"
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
    "top": "snoop_ring_tb",
    "files": [
      "build/release-1.4/src/tb/ring_model.sv",
      "build/release-1.4/src/tb/snoop_ring_tb.sv"
    ],
    "inc": [
      "build/release-1.4/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=credits",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=power",
      "+test=regs",
      "+test=workload +seed=2",
      "+test=mixed +seed=3",
      "+test=presetn_keep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/release-1.4/src/tb/ring_model.sv",
  "macros": [
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/snoop_ring.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
