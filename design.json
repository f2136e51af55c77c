{
  "top": "mstb",
  "files": [
    "rtl/mstb_sync.sv",
    "rtl/mstb_reset_sync.sv",
    "rtl/mstb_clock_gate.sv",
    "rtl/mstb_stream_ram.sv",
    "rtl/mstb_lane_rx.sv",
    "rtl/mstb_deskew.sv",
    "rtl/mstb_descrambler.sv",
    "rtl/mstb_mtp_framer.sv",
    "rtl/mstb_apb_bridge.sv",
    "rtl/mstb_slot_demapper.sv",
    "rtl/mstb_stream_packer.sv",
    "rtl/mstb_control_fifo.sv",
    "rtl/mstb_stream_writer.sv",
    "rtl/mstb_write_side.sv",
    "rtl/mstb_stream_reader.sv",
    "rtl/mstb_slot_filler.sv",
    "rtl/mstb_payload_pacer.sv",
    "rtl/mstb_chunk_tracker.sv",
    "rtl/mstb_repacker.sv",
    "rtl/mstb_read_side.sv",
    "rtl/mstb_registers.sv",
    "rtl/mstb_osd_stage.sv",
    "rtl/mstb.sv"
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
      "model/mstb_model_pkg.sv",
      "tb/mstb_tb_if.sv",
      "tb/mstb_tb_pkg.sv",
      "tb/mstb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=resets,control_full",
      "+test=lane_resets,descrambler",
      "+test=alloc,port_move",
      "+test=apb,read_only",
      "+test=flow",
      "+test=banks,pacing_full",
      "+test=read_path,pacing_start,pacing_slow,pacing_burst",
      "+test=control,chunk_starts,restarts",
      "+test=short_lines,restart_count",
      "+test=test_mode,align_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mstb_model_pkg.sv",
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
