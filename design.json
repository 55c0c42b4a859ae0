{
  "top": "fonyod_dsc",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/link_fifo.sv",
    "rtl/splitter.sv",
    "rtl/rate_buffer.sv",
    "rtl/leading_one.sv",
    "rtl/entropy_component.sv",
    "rtl/request_queue.sv",
    "rtl/rate_control.sv",
    "rtl/block_buffer.sv",
    "rtl/entropy.sv",
    "rtl/dequantizer.sv",
    "rtl/inverse_transform.sv",
    "rtl/reconstruction.sv",
    "rtl/line_buffer.sv",
    "rtl/row_reorder.sv",
    "rtl/output_lane.sv",
    "rtl/engine.sv",
    "rtl/register_file.sv",
    "rtl/apb_bridge.sv",
    "rtl/table_bus.sv",
    "rtl/fonyod_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "link_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "fm_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fm_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fonyod_dsc_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/fonyod_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=ready",
      "+test=chunks",
      "+test=sof",
      "+test=burst",
      "+test=corrupt",
      "+test=link_reset",
      "+test=core_reset",
      "+test=disable_stalled",
      "+test=apb",
      "+test=table",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128"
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
