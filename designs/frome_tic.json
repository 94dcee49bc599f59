{
  "top": "frome_tic",
  "files": [
    "rtl/ftic_clock_gate.sv",
    "rtl/ftic_sram_kernel.sv",
    "rtl/ftic_sram_history.sv",
    "rtl/ftic_kernel_bank.sv",
    "rtl/ftic_history.sv",
    "rtl/ftic_bist_collar.sv",
    "rtl/ftic_bus_node.sv",
    "rtl/ftic_sample_stage.sv",
    "rtl/ftic_regressors.sv",
    "rtl/ftic_kernel_regs.sv",
    "rtl/ftic_kernel_mac.sv",
    "rtl/ftic_out_chain.sv",
    "rtl/ftic_phase.sv",
    "rtl/ftic_sync.sv",
    "rtl/ftic_reset_sync.sv",
    "rtl/ftic_wrap_reg.sv",
    "rtl/ftic_combiner.sv",
    "rtl/ftic_arbiter.sv",
    "rtl/ftic_kernel_seq.sv",
    "rtl/ftic_lms.sv",
    "rtl/ftic_mbist.sv",
    "rtl/ftic_regport.sv",
    "rtl/ftic_regfile.sv",
    "rtl/frome_tic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftic_tb",
    "files": [
      "tb/ftic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=lms +sram_fill",
      "+test=lms_limits",
      "+test=bus",
      "+test=swap",
      "+test=regs",
      "+test=resets +port_resets",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_phase2.u_kernel_bank.g_half[1],u_phase1.u_history.g_slice[0] +mbist_fault_port_b +mbist_expect=240",
      "+test=phase_bypass",
      "+test=conflicts",
      "+test=test_mode"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ftic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ftic_phase"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frome_tic.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
