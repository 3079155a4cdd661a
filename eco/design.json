{
  "top": "leola_mud",
  "files": [
    "build/eco/source/rtl/leola_mud.v",
    "build/eco/source/rtl/mud_bfly8.v",
    "build/eco/source/rtl/mud_clkmux.v",
    "build/eco/source/rtl/mud_clkrst.v",
    "build/eco/source/rtl/mud_core.v",
    "build/eco/source/rtl/mud_dec.v",
    "build/eco/source/rtl/mud_dec_addback.v",
    "build/eco/source/rtl/mud_dec_lane.v",
    "build/eco/source/rtl/mud_dec_level.v",
    "build/eco/source/rtl/mud_dec_mul.v",
    "build/eco/source/rtl/mud_dec_power.v",
    "build/eco/source/rtl/mud_dec_regen.v",
    "build/eco/source/rtl/mud_dec_rho.v",
    "build/eco/source/rtl/mud_dec_slice.v",
    "build/eco/source/rtl/mud_dec_tap.v",
    "build/eco/source/rtl/mud_dec_words.v",
    "build/eco/source/rtl/mud_icg.v",
    "build/eco/source/rtl/mud_mbist.v",
    "build/eco/source/rtl/mud_mbist_collar.v",
    "build/eco/source/rtl/mud_out.v",
    "build/eco/source/rtl/mud_out_round.v",
    "build/eco/source/rtl/mud_ram_fb.v",
    "build/eco/source/rtl/mud_ram_tap.v",
    "build/eco/source/rtl/mud_ram_ws.v",
    "build/eco/source/rtl/mud_resid.v",
    "build/eco/source/rtl/mud_resid_sat.v",
    "build/eco/source/rtl/mud_ring.v",
    "build/eco/source/rtl/mud_rst_sync.v",
    "build/eco/source/rtl/mud_seq.v",
    "build/eco/source/rtl/mud_seq_ival.v",
    "build/eco/source/rtl/mud_seq_table.v",
    "build/eco/source/rtl/mud_smp_in.v",
    "build/eco/source/rtl/mud_sync.v",
    "build/eco/source/rtl/mud_ws_map.v",
    "build/eco/source/rtl/mud_ws_port.v",
    "build/eco/source/rtl/mud_xform.v"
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
      "build/eco/source/tb/mud_tb_pkg.sv",
      "build/eco/source/tb/mud_ring_host.sv",
      "build/eco/source/tb/mud_smp_source.sv",
      "build/eco/source/tb/mud_sym_check.sv",
      "build/eco/source/tb/leola_mud_tb.sv"
    ],
    "inc": [
      "build/eco/source/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=slicer",
      "+test=mods",
      "+test=config",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=reset_all",
      "+test=reset_launch",
      "+test=mbist",
      "+test=errors",
      "+test=scale"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/leola_model.py",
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
