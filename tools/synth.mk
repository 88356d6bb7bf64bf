GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQ_BUDGET_S ?= 3600

SYNTH_PARTITION := $(BUILD)/shg_partition/synth
SYNTH_TOP := $(BUILD)/shg_top/synth
SYNTH_SKY130 := $(BUILD)/sky130/synth
SYNTH_WORK := $(BUILD)/work/syn

IHP_LIBERTY := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(sort $(wildcard $(IHP)/sg13g2_sram/lib/*_slow_1p08V_125C.lib))

$(eval $(call stamp,synth_partition,tools/synth.tcl constraints/shg_partition.func.sdc constraints/shg_partition.ports.sdc))
$(eval $(call stamp,synth_top,tools/synth.tcl constraints/shg_top.func.sdc constraints/shg_top.ports.sdc))
$(eval $(call stamp,synth_sky130,tools/synth.tcl constraints/shg_top.sky130.sdc constraints/shg_top.func.sdc constraints/shg_top.ports.sdc))

.PHONY: synth synth-partition synth-top synth-sky130 synth-flat synth-entries eq-partition eq-top

synth: synth-partition synth-top synth-sky130 $(SYNTH_WORK)/areas.txt
synth-partition: $(SYNTH_PARTITION)/synth.v
synth-top: $(SYNTH_TOP)/synth.v
synth-sky130: $(SYNTH_SKY130)/synth.v

# $(1) folder, $(2) top, $(3) kit, $(4) library root, $(5) SDC, $(6) further words
define run_synthesis
	rm -rf $(1)
	mkdir -p $(1)
	SECONDS=0; $(GATESYN) tools/synth.tcl top=$(2) kit=$(3) libs=$(4) sdc=$(5) out=$(1) threads=$(THREADS) $(6) > $(1)/synth.log 2>&1 || { tail -n 40 $(1)/synth.log; exit 1; }; echo "run_time_s $$SECONDS" >> $(1)/figures.txt
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
endef

# the layout flow reads the functional SDC, with its common part inlined
# $(1) folder, $(2) level
define flow_sdc
	sed -e '/^source .*$(2)\.ports\.sdc\]$$/{r constraints/$(2).ports.sdc' -e 'd;}' constraints/$(2).func.sdc > $(1)/synth.sdc
endef

$(SYNTH_PARTITION)/synth.v: $(BUILD)/stamps/rtl_ihp.sha $(BUILD)/stamps/synth_partition.sha
	$(call run_synthesis,$(SYNTH_PARTITION),shg_partition,ihp,$(IHP),constraints/shg_partition.func.sdc,$(RTL_COMMON) $(RTL_IHP))
	$(call flow_sdc,$(SYNTH_PARTITION),shg_partition)

$(SYNTH_TOP)/synth.v: $(BUILD)/stamps/rtl_ihp.sha $(BUILD)/stamps/synth_top.sha
	$(call run_synthesis,$(SYNTH_TOP),shg_top,ihp,$(IHP),constraints/shg_top.func.sdc,blackbox=shg_partition $(RTL_COMMON) $(RTL_IHP))
	$(call flow_sdc,$(SYNTH_TOP),shg_top)

$(SYNTH_SKY130)/synth.v: $(BUILD)/stamps/rtl_sky130.sha $(BUILD)/stamps/synth_sky130.sha
	$(call run_synthesis,$(SYNTH_SKY130),shg_top,sky130,$(SKY),constraints/shg_top.sky130.sdc,$(RTL_COMMON) $(RTL_SKY130))

# cells and macros of both kits, where the IHP chip counts the top and four partitions
$(SYNTH_WORK)/areas.txt: $(SYNTH_PARTITION)/synth.v $(SYNTH_TOP)/synth.v $(SYNTH_SKY130)/synth.v
	mkdir -p $(@D)
	awk 'FNR == 1 { file++ } { value[file, $$1] = $$2 } \
	  function row(kit, level, file, count) { \
	    printf "%-7s %-22s %8d %8d %8d %14.0f %7d %15.0f\n", kit, level, count * value[file, "cells"], count * value[file, "buffers"], \
	      count * value[file, "flops"], count * value[file, "cell_area_um2"], count * value[file, "macros"], count * value[file, "macro_area_um2"] } \
	  END { \
	    printf "%-7s %-22s %8s %8s %8s %14s %7s %15s\n", "kit", "level", "cells", "buffers", "flops", "cell_um2", "macros", "macro_um2"; \
	    row("ihp", "shg_partition", 1, 1); row("ihp", "shg_top", 2, 1); \
	    printf "%-7s %-22s %8d %8d %8d %14.0f %7d %15.0f\n", "ihp", "chip", 4 * value[1, "cells"] + value[2, "cells"], \
	      4 * value[1, "buffers"] + value[2, "buffers"], 4 * value[1, "flops"] + value[2, "flops"], \
	      4 * value[1, "cell_area_um2"] + value[2, "cell_area_um2"], 4 * value[1, "macros"] + value[2, "macros"], \
	      4 * value[1, "macro_area_um2"] + value[2, "macro_area_um2"]; \
	    row("sky130", "chip, flat", 3, 1) }' \
	  $(SYNTH_PARTITION)/figures.txt $(SYNTH_TOP)/figures.txt $(SYNTH_SKY130)/figures.txt > $@
	cat $@

# the IHP chip in one level, as a check on the sum of the hardened levels
synth-flat: $(SYNTH_WORK)/flat/synth.v

$(SYNTH_WORK)/flat/synth.v: $(BUILD)/stamps/rtl_ihp.sha $(BUILD)/stamps/synth_top.sha
	$(call run_synthesis,$(@D),shg_top,ihp,$(IHP),constraints/shg_top.func.sdc,$(RTL_COMMON) $(RTL_IHP))

# the partition at another buffer depth, from a scratch copy of the package
BUFFER_ENTRIES ?= 8
synth-entries: $(SYNTH_WORK)/entries$(BUFFER_ENTRIES)/synth.v

$(SYNTH_WORK)/entries$(BUFFER_ENTRIES)/synth.v: $(BUILD)/stamps/rtl_ihp.sha $(BUILD)/stamps/synth_partition.sha
	mkdir -p $(SYNTH_WORK)
	sed -E 's/(BUFFER_ENTRIES = )[0-9]+/\1$(BUFFER_ENTRIES)/' rtl/common/shg_pkg.sv > $(SYNTH_WORK)/shg_pkg_entries$(BUFFER_ENTRIES).sv
	$(call run_synthesis,$(@D),shg_partition,ihp,$(IHP),constraints/shg_partition.func.sdc,$(SYNTH_WORK)/shg_pkg_entries$(BUFFER_ENTRIES).sv $(filter-out rtl/common/shg_pkg.sv,$(RTL_COMMON)) $(RTL_IHP))

# eqcheck refuses links and inputs in its own folder, so it runs in the real path with its inputs in in/
# an x that the reference names (an out-of-range read, say) has to be a don't-care, or no netlist can match it
# $(1) synthesis folder, $(2) top, $(3) further words for the reference
define run_equivalence
	rm -rf $(1)/eq
	mkdir -p $(1)/eq/in
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(IHP_LIBERTY)) $(3) -o $(1)/eq/in/ref.v --findings $(1)/eq/in/ref.findings > $(1)/eq/ref.log 2>&1 || { tail -n 20 $(1)/eq/ref.log; exit 1; }
	cp $(1)/synth.v $(1)/eq/in/net.v
	cp -r $(1)/stages $(1)/eq/in/stages
	golden=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/eq/in/ref.findings && golden=dont_care; \
	libraries=$$(printf "'%s', " $(IHP_LIBERTY)); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@GOLDEN_X@|$$golden|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' tools/eqcheck/$(2).yaml > $(1)/eq/job.yaml
	cd $$(realpath $(1)/eq) || exit 1; SECONDS=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; echo "exit $$status after $$SECONDS s" >> eqcheck.out; tail -n 6 eqcheck.out; exit $$status
	touch $(1)/eq/pass
endef

eq-partition: $(SYNTH_PARTITION)/eq/pass
eq-top: $(SYNTH_TOP)/eq/pass

$(SYNTH_PARTITION)/eq/pass: $(SYNTH_PARTITION)/synth.v tools/eqcheck/shg_partition.yaml
	$(call run_equivalence,$(SYNTH_PARTITION),shg_partition,$(RTL_COMMON) $(RTL_IHP))

$(SYNTH_TOP)/eq/pass: $(SYNTH_TOP)/synth.v tools/eqcheck/shg_top.yaml
	$(call run_equivalence,$(SYNTH_TOP),shg_top,--blackbox shg_partition $(RTL_COMMON) $(RTL_IHP))

# the sky130 reference by level, the top with the partition as a black box as on IHP
SYNTH_SKY130_PARTITION := $(BUILD)/sky130/shg_partition/synth
SYNTH_SKY130_TOP := $(BUILD)/sky130/shg_top/synth
SKY130_GATESYN := $(GATESYN)

$(eval $(call stamp,synth_sky130_partition,tools/synth.tcl constraints/shg_partition.func.sdc constraints/shg_partition.ports.sdc constraints/shg_top.sky130.sdc))

.PHONY: synth-sky130-levels

synth: synth-sky130-levels
synth-sky130-levels: $(SYNTH_SKY130_PARTITION)/sources.txt $(SYNTH_SKY130_TOP)/sources.txt

# the run record holds every source as synthesis read it, with its sum
$(SYNTH_SKY130_PARTITION)/synth.v $(SYNTH_SKY130_TOP)/synth.v: GATESYN = $(SKY130_GATESYN) --run-record $(@D)/run.json

$(SYNTH_SKY130_PARTITION)/synth.v: $(BUILD)/stamps/rtl_sky130.sha $(BUILD)/stamps/synth_sky130_partition.sha
	$(call sky130_partition_sdc,$(SKY130_PARTITION_SDC))
	$(call run_synthesis,$(SYNTH_SKY130_PARTITION),shg_partition,sky130,$(SKY),$(SKY130_PARTITION_SDC),$(RTL_COMMON) $(RTL_SKY130))

$(SYNTH_SKY130_TOP)/synth.v: $(BUILD)/stamps/rtl_sky130.sha $(BUILD)/stamps/synth_sky130.sha
	$(call run_synthesis,$(SYNTH_SKY130_TOP),shg_top,sky130,$(SKY),constraints/shg_top.sky130.sdc,blackbox=shg_partition $(RTL_COMMON) $(RTL_SKY130))

# sources of a finished run, one "sum  path" a line; a list of 64 entries may be cut short, so it is refused
$(SYNTH_SKY130_PARTITION)/sources.txt $(SYNTH_SKY130_TOP)/sources.txt: %/sources.txt: %/synth.v
	$(or $(PYTHON_EXE),python3) -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  assert record["end"] == "pass" and record["exit_code"] == 0, "the run did not pass"; \
	  assert len(record["inputs"]) < 64, "the list of inputs may be cut short"; \
	  print("".join(entry["sha256"] + "  " + entry["path"] + "\n" for entry in record["inputs"] if entry["role"] == "rtl"), end="")' \
	  $*/run.json > $@.new
	test -s $@.new
	mv $@.new $@

# module ports of RTL files, for the check of the two trees
RTL_PORTS = $(GATESYN) ports
