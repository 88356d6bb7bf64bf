# transition of every data pin on the final layouts, per level, mode and corner, with
# the nets of the slow pins
SLEW_BUILD := $(BUILD)/work/slew
SLEW_THREADS := 2
SLEW_PARTITION_ODB ?= $(BUILD)/shg_partition/final/shg_partition.odb
SLEW_PARTITION_SPEF ?= $(BUILD)/shg_partition/final/shg_partition.spef
SLEW_TOP_ODB ?= $(BUILD)/shg_top/final/shg_top.odb
SLEW_TOP_SPEF ?= $(BUILD)/shg_top/eco/shg_top.spef

.PHONY: slew-report slew-report-selftest

slew-report slew-report-selftest: THREADS = $(SLEW_THREADS)
SLEW_ENVIRONMENT = SLEW_BUILD=$(SLEW_BUILD) SLEW_RUN="$(PNR_RUN)" SLEW_THRESHOLDS="0.52 0.64 1.0" \
  SLEW_LEVELS="shg_partition shg_top" SLEW_MODES="func shift" \
  SLEW_ODB_shg_partition=$(SLEW_PARTITION_ODB) SLEW_SPEF_shg_partition=$(SLEW_PARTITION_SPEF) \
  SLEW_ODB_shg_top=$(SLEW_TOP_ODB) SLEW_SPEF_shg_top=$(SLEW_TOP_SPEF) \
  $(foreach corner,slow typ fast,SLEW_LIBS_shg_partition_$(corner)="$(call CLOCK_PARTITION_LIBS,$(corner))" \
    SLEW_LIBS_shg_top_$(corner)="$(call CLOCK_TOP_LIBS,$(corner))")

slew-report:
	@$(SLEW_ENVIRONMENT) scripts/slew_report/run.sh check

slew-report-selftest:
	@$(SLEW_ENVIRONMENT) scripts/slew_report/run.sh selftest $(sort $(wildcard tests/cases/slew_report/*.case tests/cases/slew_report/*.sed))
