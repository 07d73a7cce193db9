{
  "top": "qbank",
  "files": [
    "rtl/rqs_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/check_arm.sv",
    "rtl/qbank_shift_buffer.sv",
    "rtl/qbank_push_reg.sv",
    "rtl/qbank_task_fifo.sv",
    "rtl/qbank_hit_queue.sv",
    "rtl/qbank_status.sv",
    "rtl/qbank_ring_node.sv",
    "rtl/qbank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
    },
    {
      "port": "core_reset_ring",
      "active": "high",
      "sync": true
    },
    {
      "port": "ring_reset_core",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "rqs_tb",
    "files": [
      "rtl/rqs_hit_land.sv",
      "rtl/rqs_hit_xbar.sv",
      "rtl/rqs_push.sv",
      "rtl/rqs_refill_alloc.sv",
      "rtl/rqs_refill_delay.sv",
      "rtl/rqs_refill_out.sv",
      "rtl/rqs_reset.sv",
      "rtl/rqs_ring_top.sv",
      "rtl/rqs_sensor_if.sv",
      "rtl/rqs.sv",
      "tb/tdsensor_stim_pkg.sv",
      "tb/tdsensor_model.sv",
      "tb/rqs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=refill +seed=2",
      "+test=droop +seed=3",
      "+test=stalls +seed=4",
      "+test=hitstop +seed=5",
      "+test=fullqueue +seed=6",
      "+test=bypass +seed=7",
      "+test=corereset +seed=8",
      "+test=shortreset +seed=9",
      "+test=ringreset +seed=10",
      "+test=ringregs +seed=11",
      "+test=replay +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rqs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qbank/config.mk",
    "sdc": [
      "constraints/qbank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
