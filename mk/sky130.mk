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

# the partition's constraints with the input driver and SRAM derate of shg_top.sky130.sdc
SKY130_PARTITION_SDC := $(BUILD)/sky130/shg_partition/shg_partition.sky130.sdc

# $(1) file
define sky130_partition_sdc
	mkdir -p $(dir $(1))
	driver=$$(sed -n 's/^set driver_cell //p' constraints/shg_top.sky130.sdc); test -n "$$driver" || exit 1; \
	sed -e '/^source .*shg_partition\.ports\.sdc\]$$/{r constraints/shg_partition.ports.sdc' -e 'd;}' constraints/shg_partition.func.sdc \
	  | sed "s/-lib_cell sg13g2_buf_4 /-lib_cell $$driver /" > $(1)
	grep '^set_timing_derate .*sky130_sram' constraints/shg_top.sky130.sdc >> $(1)
	! grep -q 'sg13g2\|^source .*shg_partition' $(1)
endef

# cells and macros of each level on both kits, from the figures of each synthesis, into doc/kits.rst
# the IHP figures are read as they stand, because the hardened levels must not be synthesized again for a table
KITS_FIGURES := $(SYNTH_PARTITION)/figures.txt $(SYNTH_TOP)/figures.txt \
  $(SYNTH_SKY130_PARTITION)/figures.txt $(SYNTH_SKY130_TOP)/figures.txt $(SYNTH_SKY130)/figures.txt
KITS_TABLE := $(BUILD)/sky130/kits_table.rst

.PHONY: kits-table

kits-table: $(KITS_TABLE)
	awk 'FILENAME == ARGV[1] { table = table $$0 "\n"; next } \
	  /^\.\. written by make kits-table/ { print; print ""; printf "%s\n", table; skip = 1; found++; next } \
	  /^\.\. end of the table written by make kits-table/ { skip = 0; ended++ } \
	  !skip { print } \
	  END { if (found != 1 || ended != 1) { print "doc/kits.rst needs one pair of the table marks" > "/dev/stderr"; exit 1 } }' \
	  $(KITS_TABLE) doc/kits.rst > $(KITS_TABLE).doc
	mv $(KITS_TABLE).doc doc/kits.rst
	cat $(KITS_TABLE)

$(KITS_TABLE): $(SYNTH_PARTITION)/figures.txt $(SYNTH_TOP)/figures.txt \
  $(SYNTH_SKY130_PARTITION)/sources.txt $(SYNTH_SKY130_TOP)/sources.txt $(SYNTH_SKY130)/synth.v
	mkdir -p $(@D)
	awk 'FNR == 1 { file++ } { value[file, $$1] = $$2; seen[file, $$1] = 1 } \
	  function grouped(number, text) { number = sprintf("%d", number); text = ""; \
	    while (length(number) > 3) { text = "," substr(number, length(number) - 2) text; number = substr(number, 1, length(number) - 3) } \
	    return number text } \
	  function row(kit, level, cells, buffers, flops, cell_area, macros, macro_area) { \
	    printf "   * - %s\n     - %s\n     - %s\n     - %s\n     - %s\n     - %.3f\n     - %s\n     - %.3f\n", kit, level, \
	      grouped(cells), grouped(buffers), grouped(flops), cell_area / 1e6, grouped(macros), macro_area / 1e6 } \
	  function level(kit, name, file) { \
	    row(kit, name, value[file, "cells"], value[file, "buffers"], value[file, "flops"], value[file, "cell_area_um2"], \
	      value[file, "macros"], value[file, "macro_area_um2"]) } \
	  function block(kit, partition, top) { \
	    row(kit, "block, top and four partitions", 4 * value[partition, "cells"] + value[top, "cells"], \
	      4 * value[partition, "buffers"] + value[top, "buffers"], 4 * value[partition, "flops"] + value[top, "flops"], \
	      4 * value[partition, "cell_area_um2"] + value[top, "cell_area_um2"], 4 * value[partition, "macros"] + value[top, "macros"], \
	      4 * value[partition, "macro_area_um2"] + value[top, "macro_area_um2"]) } \
	  END { \
	    split("cells buffers flops cell_area_um2 macros macro_area_um2 blocks", names, " "); \
	    for (file = 1; file <= 5; file++) for (name in names) if (!seen[file, names[name]]) { \
	      print "no " names[name] " in " ARGV[file] > "/dev/stderr"; exit 1 } \
	    if (value[1, "blocks"] != 0 || value[3, "blocks"] != 0 || value[5, "blocks"] != 0 || value[2, "blocks"] != 4 || value[4, "blocks"] != 4) { \
	      print "each top must hold the four partitions as black boxes, and no other level any" > "/dev/stderr"; exit 1 } \
	    print ".. list-table::\n   :header-rows: 1\n   :widths: 10 30 10 9 9 11 8 11\n"; \
	    print "   * - Kit\n     - Level\n     - Cells\n     - Buffers\n     - Flops\n     - Cell area (mm2)\n     - Macros\n     - Macro area (mm2)"; \
	    level("IHP", "``shg_partition``, one copy", 1); level("IHP", "``shg_top`` without partitions", 2); block("IHP", 1, 2); \
	    level("sky130", "``shg_partition``, one copy", 3); level("sky130", "``shg_top`` without partitions", 4); block("sky130", 3, 4); \
	    level("sky130", "block, one level", 5) }' \
	  $(KITS_FIGURES) > $@.new
	mv $@.new $@

# one common RTL tree, from the files that each synthesis read and the registers of its netlist
# the IHP syntheses are read as they stand and never started from here
TREES_CASES := $(sort $(wildcard tests/cases/rtl_trees/*.sed))
TREES_ENVIRONMENT = TREES_BUILD=$(BUILD)/sky130/rtl_trees TREES_PYTHON=$(or $(PYTHON_EXE),python3) TREES_PORTS="$(RTL_PORTS)" \
  TREES_FILES_ihp="$(RTL_COMMON) $(RTL_IHP)" TREES_FILES_sky130="$(RTL_COMMON) $(RTL_SKY130)" \
  TREES_BUILDS="ihp:partition:$(SYNTH_PARTITION):$(BUILD)/stamps/rtl_ihp.sha ihp:top:$(SYNTH_TOP):$(BUILD)/stamps/rtl_ihp.sha \
  sky130:partition:$(SYNTH_SKY130_PARTITION): sky130:top:$(SYNTH_SKY130_TOP): sky130:flat:$(SYNTH_SKY130):$(BUILD)/stamps/rtl_sky130.sha"

.PHONY: check-rtl-trees check-rtl-trees-selftest
