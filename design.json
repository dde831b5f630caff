{
  "top": "snoop_ring",
  "files": [
    "rtl/clock_gate.v",
    "rtl/secded_enc.v",
    "rtl/secded_dec.v",
    "rtl/stop_queue.v",
    "rtl/stop_insert.v",
    "rtl/stop_snoop.v",
    "rtl/stop_table.v",
    "rtl/stop_records.v",
    "rtl/stop_launch.v",
    "rtl/stop_merge.v",
    "rtl/stop_resolve.v",
    "rtl/stop_rail.v",
    "rtl/ring_stop.v",
    "rtl/agent_port.v",
    "rtl/apb_regs.v",
    "rtl/cfg_shadow.v",
    "rtl/iso_clamp.v",
    "rtl/iso_clamp_high.v",
    "rtl/iso_control.v",
    "rtl/power_seq.v",
    "rtl/reset_pipe.v",
    "rtl/reset_sync.v",
    "rtl/ring_status.v",
    "rtl/sync_cell.v",
    "rtl/snoop_ring.v"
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
      "tb/ring_model.sv",
      "tb/snoop_ring_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=mixed +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ring_model.sv",
  "macros": ["ring_stop"],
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
