# Testbench runs

SIM_BUILD := $(BUILD)/tb
SIM_PERIOD_NS := 1.0
SIM_FILES := -f rtl/bb_hub.f -f tb/sim_models.f -f tb/bb_hub_tb.f
SIM_SOURCES := $(RTL_HUB_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

# Plusargs of each run
SIM_RUNS := workload aligned errors netwrite core_reset link_reset port0 table_reset reset_alone1 reset_alone2 \
  reset_alone3
SIM_ARGS_workload := +test=workload +seed=1 +partition_pins
SIM_ARGS_aligned := +test=aligned +seed=2 +partition_pins
SIM_ARGS_errors := +test=errors +seed=3 +partition_pins
SIM_ARGS_netwrite := +test=netwrite +seed=4 +partition_pins
SIM_ARGS_core_reset := +test=core_reset +seed=5 +partition_pins +verilator+rand+reset+2
SIM_ARGS_link_reset := +test=link_reset +seed=6 +partition_pins
SIM_ARGS_port0 := +test=port0 +seed=7 +partition_pins
SIM_ARGS_table_reset := +test=table_reset +seed=8 +partition_pins
SIM_ARGS_reset_alone1 := +test=reset_alone +seed=9 +partition_pins
SIM_ARGS_reset_alone2 := +test=reset_alone +seed=15 +partition_pins
SIM_ARGS_reset_alone3 := +test=reset_alone +seed=19 +partition_pins

# Verdict of a run log: the last line of the bench is BENCH PASS and no BENCH FAIL came before it
SIM_VERDICT = verdict=$$( (grep -v -e '^- ' -e '^FIGURE ' $$log || true) | tail -n 1); \
  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then status=pass; else status=FAIL; failed=1; fi

# Build once with Verilator, as the sign-off bench check does
$(SIM_BUILD)/verilator/bench: $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)
	@echo "sim: building the bench"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --top-module bb_hub_tb $(SIM_FILES) \
	  --Mdir $(SIM_BUILD)/verilator -o bench -j $(THREADS) -CFLAGS -O1 > $(SIM_BUILD)/verilator.log 2>&1

$(SIM_BUILD)/run.%.log: $(SIM_BUILD)/verilator/bench .FORCE
	@echo "sim: run $* ($(SIM_ARGS_$*))"
	@$< $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $@ 2>&1 || true

sim: $(SIM_RUNS:%=$(SIM_BUILD)/run.%.log)
	@failed=0; total=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/run.$$run.log; $(SIM_VERDICT); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ -z "$$seconds" ]; then seconds=none; status=FAIL; failed=1; else total=$$(awk "BEGIN { print $$total + $$seconds }"); fi; \
	  printf "sim: %-12s %-4s %6s s  %s\n" $$run $$status "$$seconds" "$$( (grep '^FIGURE' $$log || true) | tr '\n' ' ')"; \
	done; \
	printf "sim: all runs %s s of CPU\n" "$$total"; exit $$failed

.FORCE:
.PHONY: sim .FORCE
