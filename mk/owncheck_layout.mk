# flat timing, TopMetal2 spacing, IR drop over both levels, event latency and antennas
LAYOUT_CHECK_BUILD := $(BUILD)/work/ownlay
LAYOUT_CHECK_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

.PHONY: check-flat-timing check-flat-timing-selftest check-tm2 check-tm2-selftest \
  check-ir-sum check-ir-sum-selftest check-latency check-latency-selftest \
  check-antenna check-antenna-selftest

# flat timing of the top with the four partitions inside, one session a mode and corner,
# on the netlists and corner parasitics of each level's last sign-off run, which must have
# read the layouts in FLAT_TOP_FINAL and FLAT_PARTITION_FINAL
check-flat-timing check-flat-timing-selftest: THREADS = $(LAYOUT_CHECK_THREADS)
FLAT_TOP_FINAL ?= $(BUILD)/shg_top/final
FLAT_PARTITION_FINAL ?= $(BUILD)/shg_partition/final
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/shg_top
FLAT_PARTITION_SIGNOFF ?= $(BUILD)/signoff/shg_partition
FLAT_ENVIRONMENT = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) FLAT_RUN="$(PNR_RUN)" FLAT_BUILD=$(LAYOUT_CHECK_BUILD)/flat_timing \
  FLAT_TOP_FINAL=$(FLAT_TOP_FINAL) FLAT_PARTITION_FINAL=$(FLAT_PARTITION_FINAL) \
  FLAT_TOP_SIGNOFF=$(FLAT_TOP_SIGNOFF) FLAT_PARTITION_SIGNOFF=$(FLAT_PARTITION_SIGNOFF)

check-flat-timing:
	@$(FLAT_ENVIRONMENT) scripts/flat_timing/run.sh check

check-flat-timing-selftest:
	@$(FLAT_ENVIRONMENT) scripts/flat_timing/run.sh selftest $(sort $(wildcard tests/cases/flat_timing/*.awk))

# TopMetal2 spacing on the GDS of both levels
TM2_ENVIRONMENT = TM2_BUILD=$(LAYOUT_CHECK_BUILD)/tm2 TM2_PYTHON=$(or $(PYTHON_EXE),python3) \
  TM2_GDS="$(BUILD)/shg_partition/final/shg_partition.gds $(BUILD)/shg_top/final/shg_top.gds"

check-tm2:
	@$(TM2_ENVIRONMENT) scripts/tm2_spacing/run.sh check

check-tm2-selftest:
	@$(TM2_ENVIRONMENT) scripts/tm2_spacing/run.sh selftest $(sort $(wildcard tests/cases/tm2/*.case))

# static IR drop of both levels added per rail, against the specification's 2% a rail
IR_PARTITION_REPORT ?= $(BUILD)/signoff/shg_partition/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/shg_top/report.json
IR_ENVIRONMENT = IR_BUILD=$(LAYOUT_CHECK_BUILD)/ir_sum IR_LIMIT_PCT=2.0 \
  IR_PARTITION_REPORT=$(IR_PARTITION_REPORT) IR_TOP_REPORT=$(IR_TOP_REPORT)

check-ir-sum:
	@$(IR_ENVIRONMENT) scripts/ir_sum/run.sh check

check-ir-sum-selftest:
	@$(IR_ENVIRONMENT) scripts/ir_sum/run.sh selftest $(sort $(wildcard tests/cases/ir/*.case))

# event-to-merge latency of the RTL against the specification's 7 cycles
check-latency check-latency-selftest: SIM_THREADS = $(LAYOUT_CHECK_THREADS)
LATENCY_ENVIRONMENT = PDK_ROOT=$(PDK_ROOT) LATENCY_BUILD=$(LAYOUT_CHECK_BUILD)/latency LATENCY_LIMIT=7 \
  LATENCY_SIMULATE="$(SIM_RUN) $(SIM_DEFINES)" LATENCY_TOP="$(SIM_TOP)" LATENCY_FILELIST="$(SIM_FILELIST)" \
  LATENCY_RTL="$(RTL_COMMON) $(RTL_IHP)"

check-latency:
	@$(LATENCY_ENVIRONMENT) scripts/latency/run.sh check

check-latency-selftest:
	@$(LATENCY_ENVIRONMENT) scripts/latency/run.sh selftest $(sort $(wildcard tests/cases/latency/*.sed))

# antenna ratios of the merged top, partitions and SRAMs included, with a stricter
# variant of the kit's deck made in the build folder at every run
# the variant gives no protection to a diode that only a higher metal joins, on the
# higher metals too, so it overstates their cumulative ratio; up to 220 stands there
ANTENNA_ENVIRONMENT = PDK_ROOT=$(PDK_ROOT) ANTENNA_BUILD=$(LAYOUT_CHECK_BUILD)/antenna ANTENNA_THREADS=$(LAYOUT_CHECK_THREADS) \
  ANTENNA_PYTHON=$(or $(PYTHON_EXE),python3) ANTENNA_RATIO_LIMIT=220 \
  ANTENNA_GDS=$(BUILD)/shg_top/final/shg_top.gds ANTENNA_TOP=shg_top

check-antenna:
	@$(ANTENNA_ENVIRONMENT) scripts/antenna/run.sh check

check-antenna-selftest:
	@$(ANTENNA_ENVIRONMENT) scripts/antenna/run.sh selftest $(sort $(wildcard tests/cases/antenna/*.case))
