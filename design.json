{
  "top": "leola_mud",
  "files": [
    "rtl/leola_mud.v",
    "rtl/mud_bfly8.v",
    "rtl/mud_clkmux.v",
    "rtl/mud_clkrst.v",
    "rtl/mud_core.v",
    "rtl/mud_dec.v",
    "rtl/mud_dec_addback.v",
    "rtl/mud_dec_lane.v",
    "rtl/mud_dec_level.v",
    "rtl/mud_dec_mul.v",
    "rtl/mud_dec_power.v",
    "rtl/mud_dec_regen.v",
    "rtl/mud_dec_rho.v",
    "rtl/mud_dec_slice.v",
    "rtl/mud_dec_tap.v",
    "rtl/mud_dec_words.v",
    "rtl/mud_icg.v",
    "rtl/mud_mbist.v",
    "rtl/mud_mbist_collar.v",
    "rtl/mud_out.v",
    "rtl/mud_out_round.v",
    "rtl/mud_ram_fb.v",
    "rtl/mud_ram_tap.v",
    "rtl/mud_ram_ws.v",
    "rtl/mud_resid.v",
    "rtl/mud_resid_sat.v",
    "rtl/mud_ring.v",
    "rtl/mud_rst_sync.v",
    "rtl/mud_seq.v",
    "rtl/mud_seq_ival.v",
    "rtl/mud_seq_table.v",
    "rtl/mud_smp_in.v",
    "rtl/mud_sync.v",
    "rtl/mud_ws_map.v",
    "rtl/mud_ws_port.v",
    "rtl/mud_xform.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "smp_clk",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "leola_mud_tb",
    "files": [
      "tb/mud_tb_pkg.sv",
      "tb/mud_ring_host.sv",
      "tb/mud_smp_source.sv",
      "tb/mud_sym_check.sv",
      "tb/leola_mud_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=slicer",
      "+test=mods",
      "+test=config",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_all",
      "+test=reset_launch",
      "+test=mbist",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/leola_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/leola_mud_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
