# the ECO stage of each level on a planted copy of its routed layout, outside CI
ECO_PLANTED := $(BUILD)/eco_planted
ECO_PLANTED_PARTITION := $(ECO_PLANTED)/shg_partition
ECO_PLANTED_PARTITION_SDC := $(ECO_PLANTED)/constraints/shg_partition.func.sdc
ECO_PLANTED_TOP := $(ECO_PLANTED)/shg_top

.PHONY: eco-planted-partition eco-planted-top

$(ECO_PLANTED_PARTITION)/route/route.odb $(ECO_PLANTED_PARTITION)/eco/eco.rpt: THREADS = $(PARTITION_THREADS)
$(ECO_PLANTED_TOP)/eco/eco.rpt: THREADS = $(TOP_THREADS)

# partition: four drivers of bank address and enable nets cut to sg13g2_buf_1 and
# routed again, and the hold uncertainty of clk_core raised from 0.05 to 0.15 ns
$(ECO_PLANTED_PARTITION)/route/route.odb: $(PARTITION_BUILD)/route/route.odb $(PARTITION_SETUP) scripts/eco_planted/plant_partition.tcl
	rm -rf $(ECO_PLANTED_PARTITION)
	mkdir -p $(@D)
	PARTITION_BUILD=$(ECO_PLANTED_PARTITION) PLANT_SOURCE=$< $(PNR_RUN) scripts/eco_planted/plant_partition.tcl > $(@D)/plant.log 2>&1 \
	  || { tail -n 40 $(@D)/plant.log; rm -f $@; exit 1; }
	grep '^plant ' $(@D)/plant.log

$(ECO_PLANTED_PARTITION_SDC): $(PARTITION_SDC_FILES)
	mkdir -p $(@D)
	cp constraints/$(PARTITION).ports.sdc $(@D)
	sed 's/^set_clock_uncertainty -hold 0\.05 \[get_clocks clk_core\]$$/set_clock_uncertainty -hold 0.15 [get_clocks clk_core]/' $(PARTITION_SDC) > $@
	grep -q '^set_clock_uncertainty -hold 0\.15 \[get_clocks clk_core\]$$' $@ || { echo "no hold uncertainty of 0.05 ns on clk_core in $(PARTITION_SDC)"; rm -f $@; exit 1; }

$(ECO_PLANTED_PARTITION)/eco/eco.rpt: $(ECO_PLANTED_PARTITION)/route/route.odb $(ECO_PLANTED_PARTITION_SDC) \
  $(PARTITION_SETUP) flow/lib/eco.tcl flow/lib/parasitics.tcl $(PARTITION_FLOW)/eco.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	PARTITION_BUILD=$(ECO_PLANTED_PARTITION) PARTITION_SDC=$(ECO_PLANTED_PARTITION_SDC) $(PNR_RUN) $(PARTITION_FLOW)/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -n 40 $(@D)/eco.log; rm -f $@; exit 1; }

eco-planted-partition: $(ECO_PLANTED_PARTITION)/eco/eco.rpt
	scripts/eco_planted/table.sh shg_partition $<

# top: the hold uncertainty of clk_core raised from 0.05 to 0.25 ns on the routed layout
$(ECO_PLANTED_TOP)/synth.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	sed 's/^set_clock_uncertainty -hold 0\.05 \[get_clocks clk_core\]$$/set_clock_uncertainty -hold 0.25 [get_clocks clk_core]/' $< > $@
	grep -q '^set_clock_uncertainty -hold 0\.25 \[get_clocks clk_core\]$$' $@ || { echo "no hold uncertainty of 0.05 ns on clk_core in $<"; rm -f $@; exit 1; }

$(ECO_PLANTED_TOP)/eco/eco.rpt: $(TOP_BUILD)/route/shg_top.odb $(ECO_PLANTED_TOP)/synth.sdc $(TOP_COMMON) $(TOP_FLOW)/eco.tcl \
  $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_ENV) TOP_SDC=$(ECO_PLANTED_TOP)/synth.sdc STAGE_IN=$< STAGE_OUT=$(@D) $(PNR_RUN) $(TOP_FLOW)/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -n 40 $(@D)/eco.log; rm -f $@; exit 1; }

eco-planted-top: $(ECO_PLANTED_TOP)/eco/eco.rpt
	scripts/eco_planted/table.sh shg_top $<
