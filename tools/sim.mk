# SETTINGS
SIM_THREADS   ?= 4
SIM_PERIOD_NS ?= 0.8
SIM_DIR       ?= build/bench

SIM_TOP     ?= rtl/trsm_tile.sv
SIM_RTL     ?= $(sort $(wildcard rtl/*.sv))
SIM_DESIGN  := $(filter %_pkg.sv,$(SIM_RTL)) $(filter-out %_pkg.sv,$(SIM_RTL))
SIM_MODELS  := $(sort $(wildcard tb/models/*.v))
SIM_BENCH   := tb/trsm_tile_tb.sv
SIM_RESET_X := tests/reset_x/reset_x_tb.sv

SIM_VERILATE = poppy verilate --binary --timing -Wno-fatal --timescale 1ns/1ps \
               --top-module trsm_tile_tb -j $(SIM_THREADS)
SIM_FOUR_STATE = poppy sim --timescale 1ns/1ps --top reset_x_tb --seed 1 --threads 1

# Unit benches build with the simulator's Verilator mode too.
SIM_UNIT := poppy verilate

# RUNS
SIM_CASE_RUNS := \
	"+test=cases +cases=nb_lower +seed=1" \
	"+test=cases +cases=nb_upper +seed=2" \
	"+test=cases +cases=r1_t_register,r2_infinities,fma_corners,signalling_nans +seed=3" \
	"+test=cases +cases=r4_slot_flags,r5_factor_damaged +seed=4" \
	"+test=cases +cases=r7_zero_pivot,protocol +seed=5" \
	"+test=cases +cases=errors +seed=6" \
	"+test=cases +cases=overflow_stall +stall=long +seed=7" \
	"+test=reset +cases=overflow_stall +seed=8" \
	"+test=reset +cases=factor_reset +seed=10" \
	"+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs +seed=11" \
	"+test=reset +cases=tile_counts_reset +seed=12" \
	"+test=cases +cases=nb_lower,nb_upper +seed=1" \
	"+test=cases +cases=overflow_stall,idle_status_discard,idle_status_drop +stall=long +seed=7" \
	"+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs,status_spans,status_first,status_inside_drop,idle_status_discard,idle_status_drop +seed=11" \
	"+test=reset +cases=status_reset +seed=34"
SIM_RUNS := $(SIM_CASE_RUNS) "+test=workload"

# The tile and factor load times of the workload (release 1.6's figures).
SIM_TILE_CYCLES := 7210
SIM_FACTOR_CYCLES := 8358

# Run every plusargs string of $(3) with binary $(1), logs in $(2), extra plusargs $(4)
define sim_run_all
	@passed=0; failed=0; rm -rf $(2); mkdir -p $(2); \
	for run in $(3); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s|/|_|g'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(1) $$run $(4) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-60s %6.1f s\n' "$$name" "$$seconds"; \
	    grep '^FIGURE' $$log | sed 's/^/      /'; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-60s %6.1f s\n' "$$name" "$$seconds"; \
	    grep -m 1 'ERROR\|%Error\|BENCH FAIL' $$log | cut -c 1-400 | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# FOUR-LANE BENCH
$(SIM_DIR)/obj/Vtrsm_tile_tb: $(SIM_DESIGN) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	$(SIM_VERILATE) -Mdir $(@D) $(SIM_DESIGN) $(SIM_MODELS) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Every run of design.json, which sign-off's bench takes, must be among
# SIM_RUNS, and the workload must keep its tile and factor load times.
sim-bench: $(SIM_DIR)/obj/Vtrsm_tile_tb
	python3 -c 'import json, sys; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  missing = [run for run in runs if run not in sys.argv[1:]]; \
	  [print(f"run of design.json not in SIM_RUNS: {run}") for run in missing]; sys.exit(1 if missing else 0)' $(SIM_RUNS)
	$(call sim_run_all,$<,$(SIM_DIR)/logs,$(SIM_RUNS),)
	@grep -qx 'FIGURE tile_cycles $(SIM_TILE_CYCLES)' '$(SIM_DIR)/logs/test=workload.log' \
	  && grep -qx 'FIGURE factor_cycles $(SIM_FACTOR_CYCLES)' '$(SIM_DIR)/logs/test=workload.log' \
	  && echo "tile and factor load times $(SIM_TILE_CYCLES) and $(SIM_FACTOR_CYCLES) cycles" \
	  || { echo "ERROR: tile or factor load time not $(SIM_TILE_CYCLES) and $(SIM_FACTOR_CYCLES) cycles"; exit 1; }

# PROBES
# The four-lane bench on the probe cases that tests/probes runs.
SIM_PROBE_RUNS := "+test=cases +cases=probe_ecc_last_read +seed=11"

sim-probes: $(SIM_DIR)/obj/Vtrsm_tile_tb
	$(call sim_run_all,$<,$(SIM_DIR)/probes,$(SIM_PROBE_RUNS),)

# TWO-LANE BENCH
# The bench may not override parameters, so the top is copied with its LANES default set to 2.
$(SIM_DIR)/lanes2/trsm_tile.sv: $(SIM_TOP)
	@mkdir -p $(@D)
	sed -E '0,/(parameter[^;]*\<LANES[[:space:]]*=[[:space:]]*)4\>/s//\12/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "no LANES = 4 default found in $<"; rm -f $@; exit 1; }

$(SIM_DIR)/lanes2/obj/Vtrsm_tile_tb: $(SIM_DIR)/lanes2/trsm_tile.sv $(SIM_DESIGN) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	$(SIM_VERILATE) -Mdir $(@D) $(filter-out $(SIM_TOP),$(SIM_DESIGN)) $< $(SIM_MODELS) $(SIM_BENCH) \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

sim-lanes2: $(SIM_DIR)/lanes2/obj/Vtrsm_tile_tb
	$(call sim_run_all,$<,$(SIM_DIR)/lanes2/logs,$(SIM_RUNS),+cycle_scale=2)

# FOUR-STATE RESET
sim-reset-x: $(SIM_DESIGN) $(SIM_MODELS) $(SIM_RESET_X)
	@mkdir -p $(SIM_DIR)/reset_x
	$(SIM_FOUR_STATE) $(SIM_DESIGN) $(SIM_MODELS) $(SIM_RESET_X) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/reset_x/reset_x.log 2>&1; \
	  code=$$?; grep -m 3 'ERROR\|BENCH' $(SIM_DIR)/reset_x/reset_x.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_DIR)/reset_x/reset_x.log | tail -n 1)" = "BENCH PASS" ]

# The check starts before reset has acted, so this target must fail.
sim-reset-x-fault: $(SIM_DESIGN) $(SIM_MODELS) $(SIM_RESET_X)
	@mkdir -p $(SIM_DIR)/reset_x
	$(SIM_FOUR_STATE) $(SIM_DESIGN) $(SIM_MODELS) $(SIM_RESET_X) +period_ns=$(SIM_PERIOD_NS) +check_from=1 \
	  > $(SIM_DIR)/reset_x/reset_x_fault.log 2>&1; \
	  code=$$?; grep -m 3 'ERROR\|BENCH' $(SIM_DIR)/reset_x/reset_x_fault.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(SIM_DIR)/reset_x/reset_x_fault.log | tail -n 1)" = "BENCH PASS" ]

.PHONY: sim-bench sim-probes sim-lanes2 sim-reset-x sim-reset-x-fault
