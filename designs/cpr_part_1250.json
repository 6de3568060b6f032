{
  "top": "cpr_part",
  "files": [
    "rtl/common/cpr_trig_pkg.sv",
    "rtl/part/cpr_part_pkg.sv",
    "rtl/common/cpr_clock_gate.sv",
    "rtl/common/cpr_reset_sync.sv",
    "rtl/common/cpr_sync2.sv",
    "rtl/part/cpr_argmin.sv",
    "rtl/part/cpr_block_timer.sv",
    "rtl/part/cpr_cancel.sv",
    "rtl/part/cpr_delay_line.sv",
    "rtl/part/cpr_delay_ram.sv",
    "rtl/part/cpr_distance.sv",
    "rtl/part/cpr_history_ram.sv",
    "rtl/part/cpr_link.sv",
    "rtl/part/cpr_output_slicer.sv",
    "rtl/part/cpr_part.sv",
    "rtl/part/cpr_rotator.sv",
    "rtl/part/cpr_tap_derotator.sv",
    "rtl/part/cpr_test_phases.sv",
    "rtl/part/cpr_tracker.sv",
    "rtl/part/cpr_unwrap.sv",
    "rtl/part/cpr_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "rtl/top/cpr_angle8.sv",
      "rtl/top/cpr_channel_reg.sv",
      "rtl/top/cpr_coef_ram.sv",
      "rtl/top/cpr_coef_reload.sv",
      "rtl/top/cpr_demap_reg.sv",
      "rtl/top/cpr_eq_reg.sv",
      "rtl/top/cpr_master_update.sv",
      "rtl/top/cpr_pilot_estimator.sv",
      "rtl/top/cpr_pilot_ram.sv",
      "rtl/top/cpr_pilot_search.sv",
      "rtl/top/cpr_pilot_test.sv",
      "rtl/top/cpr_pilot_window.sv",
      "rtl/top/cpr_port_core.sv",
      "rtl/top/cpr_port_front.sv",
      "rtl/top/cpr_reset_ctrl.sv",
      "rtl/top/cpr_slice_exchange.sv",
      "rtl/top/cpr_top.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part1",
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
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_part/config.mk",
    "sdc": [
      "constraints/cpr_part.sdc"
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
