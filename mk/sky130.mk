# testbench runs on the sky130 reference, from its RTL and from its synthesized netlist
SKY130_SIM := $(BUILD)/work/sky130
SKY130_NETLIST := $(BUILD)/sky130/synth/synth.v
SKY130_MODELS := tb/sky130/models.f
SKY130_BENCH := tb/shg_tb_pkg.sv tb/shg_tb.sv
SKY130_PERIOD ?= 8

.PHONY: sim-sky130-rtl sim-sky130-netlist sim-sky130-verilator

# the runs go side by side with one thread each
# the SRAM models print every access, so those lines are left out of the logs
# $(1) folder, $(2) command without the run's plusargs
define sky130_runs
	@mkdir -p $(1)/logs; rm -f $(1)/logs/*.status
	@for run in $(SIM_SELECTED); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(1)/logs/$$test-$$seed.log; \
	  ( start=$$(date +%s.%N); \
	    $(2) +test=$$test +seed=$$seed +period_ns=$(SKY130_PERIOD) 2> $$log.stderr \
	      | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $$log; \
	    code=$${PIPESTATUS[0]}; \
	    echo "$$code $$(awk "BEGIN { print $$(date +%s.%N) - $$start }")" > $$log.status ) & \
	done; wait
	@for run in $(SIM_SELECTED); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(1)/logs/$$test-$$seed.log; \
	  read code seconds < $$log.status; \
	  if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    printf 'pass %-13s seed %-3s %8.1f s\n' $$test $$seed $$seconds; \
	  else \
	    printf 'FAIL %-13s seed %-3s %8.1f s  %s\n' $$test $$seed $$seconds $$log; \
	  fi; \
	done | tee $(1)/results.txt; \
	! grep -q '^FAIL' $(1)/results.txt
endef

# the model list names the kit by PDK_ROOT
sim-sky130-rtl sim-sky130-netlist $(SKY130_SIM)/verilator/obj/shg_tb: export PDK_ROOT := $(PDK_ROOT)

sim-sky130-rtl:
	$(call sky130_runs,$(SKY130_SIM)/rtl,$(SKY130_SIM_RUN) $(SIM_TOP) shg_tb $(SIM_FILELIST) $(SKY130_MODELS) \
	  $(RTL_COMMON) $(RTL_SKY130) $(SKY130_BENCH))

# the netlist runs in the simulator only, because Verilator lets a flop primitive of the kit take the data
# that another flop launches on the same edge, so a chain of flops fills in one cycle
sim-sky130-netlist: $(SKY130_NETLIST)
	$(call sky130_runs,$(SKY130_SIM)/netlist,$(SKY130_SIM_RUN) $(SIM_TOP) shg_tb $(SIM_FILELIST) $(SKY130_MODELS) \
	  $(SKY130_NETLIST) $(SKY130_BENCH))

# the RTL in Verilator, as sign-off builds a bench
SKY130_VERILATOR := $(SKY130_SIM)/verilator

$(SKY130_VERILATOR)/obj/shg_tb: $(RTL_COMMON) $(RTL_SKY130) $(SKY130_MODELS) $(SKY130_BENCH)
	mkdir -p $(SKY130_VERILATOR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --top-module shg_tb -j 4 --Mdir $(@D) -o shg_tb \
	  -f $(SKY130_MODELS) $(RTL_COMMON) $(RTL_SKY130) $(SKY130_BENCH) > $(SKY130_VERILATOR)/build.log 2>&1 \
	  || { tail -n 30 $(SKY130_VERILATOR)/build.log; exit 1; }

# flops, memories and explicit x start as all ones, because a random start can hold a reset net low from
# time zero, and flops behind a closed clock gate then never see the reset
sim-sky130-verilator: $(SKY130_VERILATOR)/obj/shg_tb
	$(call sky130_runs,$(SKY130_VERILATOR),$(SKY130_VERILATOR)/obj/shg_tb +verilator+rand+reset+1)

# flops and macros of each level of the flat netlist, from instance names and the macros' LEF sizes;
# the combinational cells lose their level in the flat netlist, so they are not split
SKY130_SRAM_LEF := $(SKY)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(SKY)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: sky130-levels

sky130-levels: $(SKY130_SIM)/levels.txt
	cat $<

$(SKY130_SIM)/levels.txt: $(SKY130_NETLIST) $(SKY130_SRAM_LEF)
	mkdir -p $(@D)
	awk 'FILENAME ~ /\.lef$$/ && $$1 == "MACRO" { macro = $$2 } \
	  FILENAME ~ /\.lef$$/ && $$1 == "SIZE" { size[macro] = $$2 * $$4 } \
	  FILENAME !~ /\.lef$$/ && $$1 ~ /^sky130_/ { \
	    level = "shg_top"; \
	    if (match($$2, /^\\u_partition[0-3]\./)) level = substr($$2, 2, 12); \
	    if ($$1 ~ /^sky130_fd_sc_hd__s?e?df/) flops[level]++; \
	    if ($$1 in size) { macros[level]++; area[level] += size[$$1] } } \
	  END { \
	    printf "%-12s %8s %7s %15s\n", "level", "flops", "macros", "macro_um2"; \
	    split("u_partition0 u_partition1 u_partition2 u_partition3 shg_top", levels, " "); \
	    for (position = 1; position <= 5; position++) { \
	      level = levels[position]; \
	      printf "%-12s %8d %7d %15.1f\n", level, flops[level], macros[level], area[level]; \
	      total_flops += flops[level]; total_macros += macros[level]; total_area += area[level] } \
	    printf "%-12s %8d %7d %15.1f\n", "total", total_flops, total_macros, total_area }' \
	  $(SKY130_SRAM_LEF) $(SKY130_NETLIST) > $@.new
	mv $@.new $@
