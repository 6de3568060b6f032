{
  "top": "cpr_top",
  "files": [
    "build/cpr_top_eco/source/rtl/common/cpr_trig_pkg.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_part_pkg.sv",
    "build/cpr_top_eco/source/rtl/common/cpr_clock_gate.sv",
    "build/cpr_top_eco/source/rtl/common/cpr_reset_sync.sv",
    "build/cpr_top_eco/source/rtl/common/cpr_sync2.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_argmin.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_block_timer.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_cancel.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_delay_line.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_delay_ram.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_distance.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_history_ram.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_link.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_output_slicer.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_part.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_rotator.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_tap_derotator.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_test_phases.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_tracker.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_unwrap.sv",
    "build/cpr_top_eco/source/rtl/part/cpr_window.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_angle8.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_channel_reg.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_coef_ram.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_coef_reload.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_demap_reg.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_eq_reg.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_master_update.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_pilot_estimator.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_pilot_ram.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_pilot_search.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_pilot_test.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_pilot_window.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_port_core.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_port_front.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_reset_ctrl.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_slice_exchange.sv",
    "build/cpr_top_eco/source/rtl/top/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rp_clk",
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
      "port": "rp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "build/cpr_top_eco/source/tb/cells/ICGx1_ASAP7_75t_L.sv",
      "build/cpr_top_eco/source/tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=virus",
      "+test=reset_clk",
      "+test=reset_rp",
      "+test=midframe",
      "+test=midframe_restart",
      "+test=pilot_burst",
      "+test=slx_misaligned",
      "+test=gaps",
      "+test=ramps",
      "+test=quadrant",
      "+test=reload",
      "+test=regport"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "cpr_part",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_top/config.mk",
    "sdc": [
      "constraints/cpr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Complexity Blind Phase Search Algorithm for Master-Slave Carrier Under Frequency Offset Conditions"
    ]
  }
}
