{
  "top": "olt",
  "files": [
    "rtl/olt_synchronizer.sv",
    "rtl/olt_reset_synchronizer.sv",
    "rtl/olt_clock_gate.sv",
    "rtl/olt_sram_256x64.sv",
    "rtl/olt_sram_256x32.sv",
    "rtl/olt_allocator.sv",
    "rtl/olt_bank.sv",
    "rtl/olt_issue_queue.sv",
    "rtl/olt_receive.sv",
    "rtl/olt_registers.sv",
    "rtl/olt_reissue.sv",
    "rtl/olt_request_in.sv",
    "rtl/olt_response_out.sv",
    "rtl/olt_result.sv",
    "rtl/olt_ring_node.sv",
    "rtl/olt_timeout_scanner.sv",
    "rtl/olt.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olt_tb",
    "files": [
      "tb/olt_tb_common.sv",
      "tb/olt_tb_coprocessor.sv",
      "tb/olt_tb_ring.sv",
      "tb/olt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=one_coprocessor +seed=1",
      "+test=backpressure +seed=1",
      "+test=errors +seed=1",
      "+test=resets +seed=1",
      "+test=outstanding +seed=1",
      "+test=latency +seed=1",
      "+test=cases +seed=1",
      "+test=review +seed=1",
      "+test=protocol +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/olt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/olt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mlookups_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
