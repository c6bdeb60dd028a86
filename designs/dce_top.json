{
  "top": "dce_top",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/common/dce_clock_divider.sv",
    "rtl/common/dce_clock_gate.sv",
    "rtl/common/dce_reset_sync.sv",
    "rtl/common/dce_sram_256x64.sv",
    "rtl/slice/dce_count_groups.sv",
    "rtl/slice/dce_count_sum.sv",
    "rtl/slice/dce_crossbar.sv",
    "rtl/slice/dce_fault_map.sv",
    "rtl/slice/dce_input_stage.sv",
    "rtl/slice/dce_near_search.sv",
    "rtl/slice/dce_output_merge.sv",
    "rtl/slice/dce_run_scan.sv",
    "rtl/slice/dce_scoreboard.sv",
    "rtl/slice/dce_select.sv",
    "rtl/slice/dce_shift_buffer.sv",
    "rtl/slice/dce_slice.sv",
    "rtl/slice/dce_staging.sv",
    "rtl/top/dce_accumulator.sv",
    "rtl/top/dce_command_receiver.sv",
    "rtl/top/dce_counters.sv",
    "rtl/top/dce_gate_control.sv",
    "rtl/top/dce_loader.sv",
    "rtl/top/dce_register_port.sv",
    "rtl/top/dce_reset_stage.sv",
    "rtl/top/dce_sequencer.sv",
    "rtl/top/dce_station.sv",
    "rtl/top/dce_status_hold.sv",
    "rtl/top/dce_stripe_input.sv",
    "rtl/top/dce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dce_top_tb",
    "files": [
      "model/dce_model.sv",
      "tb/dce_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions,long_stripes +seed=2",
      "+test=shifts +seed=3",
      "+test=errors +seed=4",
      "+test=fmap +seed=5",
      "+test=resets,write_ready_reset,ready_reset +seed=6",
      "+test=transfer_resets,axi_reset_command +seed=7",
      "+test=gaps +seed=8",
      "+test=commands +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_model.sv",
  "macros": [
    "fakeram_256x64",
    "dce_slice"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dce_top.sdc"
    ]
  }
}
