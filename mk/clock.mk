# clock network of each final layout: buffers by cell, nets by kind and spacing
# rule, and the arrival at the registers per corner with the ends of each tree
CLOCK_BUILD ?= $(BUILD)/work/clock

# the kit's Liberty by corner, as the hand-off views name it, and the partition's
# own timing views at the top
CLOCK_PARTITION_LIBS = $(call view_liberty,shg_partition,$(1))
CLOCK_TOP_LIBS = $(filter-out $(VIEWS)/%,$(call view_liberty,shg_top,$(1))) \
  $(BUILD)/shg_partition/views/shg_partition_$(1).lib

.PHONY: clock-report

clock-report:
	@mkdir -p $(CLOCK_BUILD)
	CLOCK_ODB=$(BUILD)/shg_partition/final/shg_partition.odb CLOCK_SPEF=$(BUILD)/shg_partition/final/shg_partition.spef \
	  CLOCK_SDC=constraints/shg_partition.func.sdc CLOCK_OUT=$(CLOCK_BUILD)/shg_partition.rpt \
	  CLOCK_SIGNOFF=$(BUILD)/signoff/shg_partition \
	  CLOCK_LIBS_slow="$(call CLOCK_PARTITION_LIBS,slow)" CLOCK_LIBS_typ="$(call CLOCK_PARTITION_LIBS,typ)" \
	  CLOCK_LIBS_fast="$(call CLOCK_PARTITION_LIBS,fast)" \
	  $(PNR_RUN) scripts/clock_tree/report.tcl > $(CLOCK_BUILD)/shg_partition.log 2>&1 || { tail -n 20 $(CLOCK_BUILD)/shg_partition.log; exit 1; }
	CLOCK_ODB=$(BUILD)/shg_top/final/shg_top.odb CLOCK_SPEF=$(BUILD)/shg_top/eco/shg_top.spef \
	  CLOCK_SDC=constraints/shg_top.func.sdc CLOCK_OUT=$(CLOCK_BUILD)/shg_top.rpt \
	  CLOCK_SIGNOFF=$(BUILD)/signoff/shg_top \
	  CLOCK_LIBS_slow="$(call CLOCK_TOP_LIBS,slow)" CLOCK_LIBS_typ="$(call CLOCK_TOP_LIBS,typ)" \
	  CLOCK_LIBS_fast="$(call CLOCK_TOP_LIBS,fast)" \
	  $(PNR_RUN) scripts/clock_tree/report.tcl > $(CLOCK_BUILD)/shg_top.log 2>&1 || { tail -n 20 $(CLOCK_BUILD)/shg_top.log; exit 1; }
	@cat $(CLOCK_BUILD)/shg_partition.rpt $(CLOCK_BUILD)/shg_top.rpt
