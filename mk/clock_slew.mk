# transition at every pin of the clock trees, per level, mode and corner, on the final
# layouts and on the flat design
CLOCK_SLEW_BUILD ?= $(BUILD)/work/clock_slew
CLOCK_SLEW_THREADS := 2

# limits in ns
# The tree limit holds at every corner and binds at slow. Slow clock slew is about 1.53
# times typical (sg13g2_buf_4 into 50 fF gives 0.1025 ns against 0.0671 ns), so 0.22 ns
# at slow keeps the typical corner under the sink limit of 0.150 ns.
CLOCK_SLEW_TREE := 0.22
CLOCK_SLEW_SINK_TYP := 0.150
CLOCK_SLEW_PARTITION := 0.15

# the flat design reads the kit's Liberty of both levels, the platform's LEFs and the SRAMs'
CLOCK_SLEW_FLAT_LIBS = $(call view_liberty,shg_partition,$(1)) \
  $(filter-out $(call view_liberty,shg_partition,$(1)) $(VIEWS)/%,$(call view_liberty,shg_top,$(1)))
CLOCK_SLEW_LEFS = $(VIEW_PLATFORM)/lef/sg13g2_tech.lef $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(VIEW_SRAMS_shg_partition) $(VIEW_SRAMS_shg_top),$(IHP)/sg13g2_sram/lef/$(master).lef)

CLOCK_SLEW_ENVIRONMENT = CLOCK_SLEW_BUILD=$(CLOCK_SLEW_BUILD) CLOCK_SLEW_RUN="$(PNR_RUN)" \
  CLOCK_SLEW_TREE=$(CLOCK_SLEW_TREE) CLOCK_SLEW_SINK_TYP=$(CLOCK_SLEW_SINK_TYP) CLOCK_SLEW_PARTITION=$(CLOCK_SLEW_PARTITION) \
  CLOCK_SLEW_ODB_shg_partition=$(BUILD)/shg_partition/final/shg_partition.odb \
  CLOCK_SLEW_SPEF_shg_partition=$(BUILD)/shg_partition/final/shg_partition.spef \
  CLOCK_SLEW_ODB_shg_top=$(BUILD)/shg_top/final/shg_top.odb \
  CLOCK_SLEW_SPEF_shg_top=$(BUILD)/shg_top/eco/shg_top.spef \
  $(foreach corner,$(VIEW_CORNERS),CLOCK_SLEW_SIGNOFF_CORNER_$(corner)=$(VIEW_CELL_CORNER_$(corner)) \
    CLOCK_SLEW_LIBS_shg_partition_$(corner)="$(call CLOCK_PARTITION_LIBS,$(corner))" \
    CLOCK_SLEW_LIBS_shg_top_$(corner)="$(call CLOCK_TOP_LIBS,$(corner))" \
    CLOCK_SLEW_LIBS_flat_$(corner)="$(call CLOCK_SLEW_FLAT_LIBS,$(corner))") \
  CLOCK_SLEW_LEFS="$(CLOCK_SLEW_LEFS)" \
  FLAT_TOP_FINAL=$(FLAT_TOP_FINAL) FLAT_PARTITION_FINAL=$(FLAT_PARTITION_FINAL) \
  FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_PARTITION_SIGNOFF=$(FLAT_PARTITION_SIGNOFF)

.PHONY: check-clock-slew check-clock-slew-selftest

check-clock-slew check-clock-slew-selftest: THREADS = $(CLOCK_SLEW_THREADS)

check-clock-slew:
	@$(CLOCK_SLEW_ENVIRONMENT) scripts/clock_slew/run.sh check

check-clock-slew-selftest:
	@$(CLOCK_SLEW_ENVIRONMENT) scripts/clock_slew/run.sh selftest $(sort $(wildcard tests/cases/clock_slew/*.awk))
