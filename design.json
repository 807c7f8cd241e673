{
  "top": "puc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_ram.sv",
    "rtl/cluster_ram.sv",
    "rtl/ingest.sv",
    "rtl/accumulate.sv",
    "rtl/readout.sv",
    "rtl/ring_sort.sv",
    "rtl/density.sv",
    "rtl/cluster_buffer.sv",
    "rtl/correction.sv",
    "rtl/register_port.sv",
    "rtl/status_counters.sv",
    "rtl/event_control.sv",
    "rtl/puc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puc_tb",
    "files": [
      "tb/puc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=single_bin",
      "+test=alternating",
      "+test=workload",
      "+test=directed",
      "+test=realign",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=registers",
      "+test=random +seed=1",
      "+test=zero",
      "+test=orbit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/puc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
