{
  "top": "event_processor",
  "files": [
    "rtl/ep_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/crossing_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/adc_capture.sv",
    "rtl/lg_delay.sv",
    "rtl/stitch_lane.sv",
    "rtl/baseline.sv",
    "rtl/lane_correct.sv",
    "rtl/apex_detect.sv",
    "rtl/sample_path.sv",
    "rtl/compact.sv",
    "rtl/event_slot.sv",
    "rtl/peak_sram.sv",
    "rtl/peak_stage.sv",
    "rtl/bank_sram.sv",
    "rtl/bank_update.sv",
    "rtl/bank_queue.sv",
    "rtl/readout.sv",
    "rtl/spectrum_control.sv",
    "rtl/event_path.sv",
    "rtl/register_file.sv",
    "rtl/request_crossing.sv",
    "rtl/output_fifo.sv",
    "rtl/output_gate.sv",
    "rtl/config_parser.sv",
    "rtl/response_queue.sv",
    "rtl/output_arbiter.sv",
    "rtl/event_processor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.771,
      "target_ns": 8.771
    },
    {
      "port": "link_clk",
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
    }
  ],
  "bench": {
    "top": "event_processor_tb",
    "files": [
      "tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "model/event_processor_model.sv",
      "tb/event_processor_stimulus.sv",
      "tb/event_processor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peaks,peak_drops",
      "+test=spectrum,markers",
      "+test=fraction",
      "+test=registers,latency",
      "+test=settings",
      "+test=banks,readout_held",
      "+test=resets,reset_access",
      "+test=reset_sweep",
      "+test=edges",
      "+test=saturation",
      "+test=commit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/event_processor_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_apexes_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design, Implementation, and Construction of Reconfigurable Hardware for Computer Music, section 2.3.2.1"
    ]
  }
}