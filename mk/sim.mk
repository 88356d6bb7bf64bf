# testbench runs, each a test name and its seed
SIM_BUILD := $(BUILD)/work/tb
SIM_RUNS := workload:1 resets:2 reset_sweep:3 carry_handover:4
SIM_SOURCES = $(RTL_COMMON) $(RTL_IHP)
SEED ?= 1
SIM_SELECTED = $(if $(TEST),$(TEST):$(SEED),$(SIM_RUNS))

.PHONY: sim sim-random-start sim-verilator sim-checker

# every run passes only on its exit code and a last line of BENCH PASS
define sim_loop
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; \
	for run in $(SIM_SELECTED); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/logs/$(1)-$$test-$$seed.log; \
	  start=$$(date +%s%N); \
	  $(2) +test=$$test +seed=$$seed +period_ns=8 > $$log 2>&1; code=$$?; \
	  seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    printf 'pass %-13s seed %-3s %6.1f s\n' $$test $$seed $$seconds; \
	  else \
	    printf 'FAIL %-13s seed %-3s %6.1f s  %s\n' $$test $$seed $$seconds $$log; status=1; \
	  fi; \
	done; exit $$status
endef

sim:
	$(call sim_loop,sim,$(SIM_RUN) $(SIM_DEFINES) $(SIM_TOP) shg_tb $(SIM_SOURCES) $(SIM_FILELIST) tb/shg_tb.f)

# the reset runs again with the design's flops and memories starting from random contents
sim-random-start: SIM_SELECTED = reset_sweep:$(SEED)
sim-random-start:
	$(call sim_loop,random,$(SIM_RUN) $(SIM_RANDOM_START) $(SIM_DEFINES) $(SIM_TOP) shg_tb $(SIM_SOURCES) $(SIM_FILELIST) tb/shg_tb.f)

# the build that sign-off makes of the bench
$(SIM_BUILD)/verilator/shg_tb: $(SIM_SOURCES) tb/shg_tb.f tb/shg_tb_pkg.sv tb/shg_tb.sv
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module shg_tb -j 4 \
	  --Mdir $(SIM_BUILD)/verilator -o shg_tb $(SIM_SOURCES) -f tb/shg_tb.f > $(SIM_BUILD)/verilator.log 2>&1 \
	  || (tail -n 30 $(SIM_BUILD)/verilator.log; exit 1)

sim-verilator: $(SIM_BUILD)/verilator/shg_tb
	$(call sim_loop,verilator,$(SIM_BUILD)/verilator/shg_tb)

# the model and checker against streams with known faults
sim-checker:
	@mkdir -p $(SIM_BUILD)/logs
	$(SIM_RUN) $(SIM_TOP) shg_checker_tb tb/shg_tb_pkg.sv tb/shg_checker_tb.sv +seed=$(SEED) \
	  > $(SIM_BUILD)/logs/checker-$(SEED).log 2>&1; code=$$?; cat $(SIM_BUILD)/logs/checker-$(SEED).log; \
	  [ $$code -eq 0 ] && tail -n 1 $(SIM_BUILD)/logs/checker-$(SEED).log | grep -qx 'BENCH PASS'
