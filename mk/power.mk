# power of each level by unit and kind, from its sign-off folder and final DEF
POWER_BUILD ?= $(BUILD)/work/power
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LAYOUT ?= $(BUILD)
POWER_LEVELS ?= shg_partition shg_top

# the power report's corner
POWER_LIBERTY := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

POWER_ENVIRONMENT = POWER_BUILD=$(POWER_BUILD) POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_LAYOUT=$(POWER_LAYOUT) \
  POWER_LEVELS="$(POWER_LEVELS)" POWER_LIBERTY=$(POWER_LIBERTY) \
  POWER_CLOCKS_shg_partition=clk_core POWER_CLOCKS_shg_top="clk_core clk_rdo"

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	@$(POWER_ENVIRONMENT) scripts/power_breakdown/run.sh check

power-breakdown-selftest:
	@$(POWER_ENVIRONMENT) scripts/power_breakdown/run.sh selftest $(sort $(wildcard tests/cases/power_breakdown/*.sed))
