{
  "top": "trsm_tile",
  "files": [
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/recip_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_group.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/fma_booth.sv",
    "rtl/fma_csa.sv",
    "rtl/fma_align.sv",
    "rtl/fma_exponent.sv",
    "rtl/fma_count_zeros.sv",
    "rtl/fma_classify.sv",
    "rtl/fma_special.sv",
    "rtl/fma_round.sv",
    "rtl/fma_lane.sv",
    "rtl/factor_bank.sv",
    "rtl/rhs_bank.sv",
    "rtl/sequencer.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/ctrl_status.sv",
    "rtl/trsm_tile.sv"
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
    "sync": false
  },
  "bench": {
    "top": "trsm_tile_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/trsm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases +cases=nb_lower,nb_upper +seed=1",
      "+test=cases +cases=r1_t_register,r2_infinities,fma_corners,signalling_nans +seed=3",
      "+test=cases +cases=r4_slot_flags,r5_factor_damaged +seed=4",
      "+test=cases +cases=r7_zero_pivot,protocol +seed=5",
      "+test=cases +cases=errors +seed=6",
      "+test=cases +cases=overflow_stall,idle_status_discard,idle_status_drop +stall=long +seed=7",
      "+test=reset +cases=overflow_stall +seed=8",
      "+test=reset +cases=factor_reset +seed=10",
      "+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs,status_spans,status_first,status_inside_drop,idle_status_discard,idle_status_drop +seed=11",
      "+test=reset +cases=tile_counts_reset +seed=12",
      "+test=reset +cases=status_reset +seed=34",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trsm.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trsm_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel Error Correcting Strategy for Low Power Fault-Tolerant Bus"
    ]
  }
}
