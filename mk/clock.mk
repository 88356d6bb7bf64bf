# clock network of each final layout: buffers by cell and the arrival at the
# registers per corner
CLOCK_BUILD := $(BUILD)/work/clock
CLOCK_CELLS = $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
CLOCK_SRAM = $(IHP)/sg13g2_sram/lib/$(1)_$(2).lib
CLOCK_CORNER_slow := slow_1p08V_125C
CLOCK_CORNER_typ := typ_1p20V_25C
CLOCK_CORNER_fast := fast_1p32V_m40C
CLOCK_SRAM_CORNER_slow := slow_1p08V_125C
CLOCK_SRAM_CORNER_typ := typ_1p20V_25C
CLOCK_SRAM_CORNER_fast := fast_1p32V_m55C

CLOCK_PARTITION_LIBS = $(call CLOCK_CELLS,$(CLOCK_CORNER_$(1))) \
  $(call CLOCK_SRAM,RM_IHPSG13_1P_512x64_c2_bm_bist,$(CLOCK_SRAM_CORNER_$(1)))
CLOCK_TOP_LIBS = $(call CLOCK_CELLS,$(CLOCK_CORNER_$(1))) \
  $(call CLOCK_SRAM,RM_IHPSG13_1P_256x16_c2_bm_bist,$(CLOCK_SRAM_CORNER_$(1))) \
  $(call CLOCK_SRAM,RM_IHPSG13_2P_256x32_c2_bm_bist,$(CLOCK_SRAM_CORNER_$(1))) \
  $(BUILD)/shg_partition/views/shg_partition_$(1).lib

.PHONY: clock-report

clock-report:
	@mkdir -p $(CLOCK_BUILD)
	CLOCK_ODB=$(BUILD)/shg_partition/final/shg_partition.odb CLOCK_SPEF=$(BUILD)/shg_partition/final/shg_partition.spef \
	  CLOCK_SDC=constraints/shg_partition.func.sdc CLOCK_OUT=$(CLOCK_BUILD)/shg_partition.rpt \
	  CLOCK_LIBS_slow="$(call CLOCK_PARTITION_LIBS,slow)" CLOCK_LIBS_typ="$(call CLOCK_PARTITION_LIBS,typ)" \
	  CLOCK_LIBS_fast="$(call CLOCK_PARTITION_LIBS,fast)" \
	  $(PNR_RUN) scripts/clock_tree/report.tcl > $(CLOCK_BUILD)/shg_partition.log 2>&1 || { tail -n 20 $(CLOCK_BUILD)/shg_partition.log; exit 1; }
	CLOCK_ODB=$(BUILD)/shg_top/final/shg_top.odb CLOCK_SPEF=$(BUILD)/shg_top/eco/shg_top.spef \
	  CLOCK_SDC=constraints/shg_top.func.sdc CLOCK_OUT=$(CLOCK_BUILD)/shg_top.rpt \
	  CLOCK_LIBS_slow="$(call CLOCK_TOP_LIBS,slow)" CLOCK_LIBS_typ="$(call CLOCK_TOP_LIBS,typ)" \
	  CLOCK_LIBS_fast="$(call CLOCK_TOP_LIBS,fast)" \
	  $(PNR_RUN) scripts/clock_tree/report.tcl > $(CLOCK_BUILD)/shg_top.log 2>&1 || { tail -n 20 $(CLOCK_BUILD)/shg_top.log; exit 1; }
	@cat $(CLOCK_BUILD)/shg_partition.rpt $(CLOCK_BUILD)/shg_top.rpt
