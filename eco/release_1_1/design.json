{
  "top": "mstb",
  "files": [
    "build/eco/src/rtl/mstb_sync.sv",
    "build/eco/src/rtl/mstb_reset_sync.sv",
    "build/eco/src/rtl/mstb_clock_gate.sv",
    "build/eco/src/rtl/mstb_stream_ram.sv",
    "build/eco/src/rtl/mstb_lane_rx.sv",
    "build/eco/src/rtl/mstb_deskew.sv",
    "build/eco/src/rtl/mstb_descrambler.sv",
    "build/eco/src/rtl/mstb_mtp_framer.sv",
    "build/eco/src/rtl/mstb_apb_bridge.sv",
    "build/eco/src/rtl/mstb_slot_demapper.sv",
    "build/eco/src/rtl/mstb_stream_packer.sv",
    "build/eco/src/rtl/mstb_control_fifo.sv",
    "build/eco/src/rtl/mstb_stream_writer.sv",
    "build/eco/src/rtl/mstb_write_side.sv",
    "build/eco/src/rtl/mstb_stream_reader.sv",
    "build/eco/src/rtl/mstb_slot_filler.sv",
    "build/eco/src/rtl/mstb_payload_pacer.sv",
    "build/eco/src/rtl/mstb_chunk_tracker.sv",
    "build/eco/src/rtl/mstb_repacker.sv",
    "build/eco/src/rtl/mstb_read_side.sv",
    "build/eco/src/rtl/mstb_registers.sv",
    "build/eco/src/rtl/mstb_osd_stage.sv",
    "build/eco/src/rtl/mstb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "rx_clk0",
      "period_ns": 14.814,
      "target_ns": 14.814
    },
    {
      "port": "rx_clk1",
      "period_ns": 14.814,
      "target_ns": 14.814
    },
    {
      "port": "rx_clk2",
      "period_ns": 14.814,
      "target_ns": 14.814
    },
    {
      "port": "rx_clk3",
      "period_ns": 14.814,
      "target_ns": 14.814
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mstb_tb",
    "files": [
      "build/eco/src/model/mstb_model_pkg.sv",
      "build/eco/src/tb/mstb_tb_if.sv",
      "build/eco/src/tb/mstb_tb_pkg.sv",
      "build/eco/src/tb/mstb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=resets",
      "+test=lane_resets",
      "+test=alloc",
      "+test=apb",
      "+test=flow",
      "+test=banks",
      "+test=read_path",
      "+test=control",
      "+test=short_lines",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mstb_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mstb_func.sdc"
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
