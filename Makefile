# Martigues-SHG build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SKY := $(PDK_ROOT)/sky130A/libs.ref

# sources
RTL_COMMON := rtl/common/shg_pkg.sv $(filter-out rtl/common/shg_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_IHP := $(sort $(wildcard rtl/ihp/*.sv))
RTL_SKY130 := $(sort $(wildcard rtl/sky130/*.sv))

# content stamps: a stamp file changes only when the content of its inputs does,
# so a stage is redone after an edit and not after a fresh checkout or a touch
define stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $(BUILD)/stamps
	@cat $(2) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

FORCE:
.PHONY: FORCE help

$(eval $(call stamp,rtl_ihp,$(RTL_COMMON) $(RTL_IHP)))
$(eval $(call stamp,rtl_sky130,$(RTL_COMMON) $(RTL_SKY130)))

-include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: model sim synth place route signoff ci"
