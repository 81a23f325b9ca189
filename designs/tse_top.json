{
  "top": "tse_top",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/reset_sync.sv",
    "rtl/crc6.sv",
    "rtl/byte_rotator.sv",
    "rtl/frame_search.sv",
    "rtl/multiframe_lock.sv",
    "rtl/aligner.sv",
    "rtl/deskew_buffer.sv",
    "rtl/overhead_extractor.sv",
    "rtl/reorder_buffer.sv",
    "rtl/slice_regs.sv",
    "rtl/tse_slice.sv",
    "rtl/cfg_bridge.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/event_counter.sv",
    "rtl/top_regs.sv",
    "rtl/cm_table.sv",
    "rtl/deskew_controller.sv",
    "rtl/gmp_demapper.sv",
    "rtl/map_checker.sv",
    "rtl/lane_list_builder.sv",
    "rtl/lane_resequencer.sv",
    "rtl/owner_map.sv",
    "rtl/read_monitor.sv",
    "rtl/read_scheduler.sv",
    "rtl/slot_interchange.sv",
    "rtl/read_path.sv",
    "rtl/resize_controller.sv",
    "rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "tb/tse_tb_pkg.sv",
      "tb/tse_line_gen.sv",
      "tb/tse_lane_scoreboard.sv",
      "tb/tse_axi_master.sv",
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=resize",
      "+test=resize_stagger",
      "+test=registers",
      "+test=resize_errors",
      "+test=resize_lane",
      "+test=line_faults",
      "+test=instance_stop",
      "+test=line_mode",
      "+test=resets",
      "+test=crc_errors",
      "+test=workload",
      "+test=skew_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "tse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_top/settings.mk",
    "sdc": [
      "constraints/tse_top.sdc"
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
