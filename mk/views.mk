# hand-off views of both levels, for chip integration
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/work/views
VIEW_THREADS := 2
VIEW_LEVELS := shg_partition shg_top
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# corners of the kit's Liberty, the SRAMs' fast one at -55 C
VIEW_CELL_CORNER_slow := slow_1p08V_125C
VIEW_CELL_CORNER_typ := typ_1p20V_25C
VIEW_CELL_CORNER_fast := fast_1p32V_m40C
VIEW_SRAM_CORNER_slow := slow_1p08V_125C
VIEW_SRAM_CORNER_typ := typ_1p20V_25C
VIEW_SRAM_CORNER_fast := fast_1p32V_m55C

VIEW_SRAMS_shg_partition := RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_SRAMS_shg_top := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# $(1) level, $(2) corner; the top reads the partition's hand-off Liberty
view_liberty = $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_$(VIEW_CELL_CORNER_$(2)).lib \
  $(foreach master,$(VIEW_SRAMS_$(1)),$(IHP)/sg13g2_sram/lib/$(master)_$(VIEW_SRAM_CORNER_$(2)).lib) \
  $(if $(filter shg_top,$(1)),$(VIEWS)/shg_partition_$(2).lib)

# The standalone check compares the views with sign-off in the cell Liberty that
# sign-off reads, the platform's copy. The kit's newer copy, which the flow reads,
# has pin capacitance ranges and gave the partition's slow setup 0.11 ns less on a
# path with slow transitions, so the check also times every corner with it and
# wants no negative slack there.
view_check_liberty = $(VIEW_PLATFORM)/lib/sg13g2_stdcell_$(VIEW_CELL_CORNER_$(2)).lib \
  $(foreach master,$(VIEW_SRAMS_$(1)),$(IHP)/sg13g2_sram/lib/$(master)_$(VIEW_SRAM_CORNER_$(2)).lib)

# the platform's LEFs, as the layout flows read them, and the partition's hand-off LEF at the top
VIEW_LEF_shg_partition = $(VIEW_PLATFORM)/lef/sg13g2_tech.lef $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(VIEW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
VIEW_LEF_shg_top = $(VIEW_PLATFORM)/lef/sg13g2_tech.lef $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(VIEW_SRAMS_shg_top),$(IHP)/sg13g2_sram/lef/$(master).lef) $(VIEWS)/shg_partition.lef

# the final layouts and their LEF and Liberty views as they stand; the content stamps
# below name no rule of the layout, so that this file never rebuilds a layout
# (make partition-final partition-views top-final top-views builds them)
VIEW_DEF_shg_partition ?= $(BUILD)/shg_partition/final/shg_partition.def
VIEW_GDS_shg_partition ?= $(BUILD)/shg_partition/final/shg_partition.gds
VIEW_ABSTRACT_shg_partition ?= $(BUILD)/shg_partition/views
VIEW_DEF_shg_top ?= $(BUILD)/shg_top/final/shg_top.def
VIEW_GDS_shg_top ?= $(BUILD)/shg_top/final/shg_top.gds
VIEW_ABSTRACT_shg_top ?= $(BUILD)/shg_top/views
VIEW_SIGNOFF ?= $(BUILD)/signoff

view_files = $(VIEWS)/$(1).gds $(VIEWS)/$(1).lef $(VIEWS)/$(1).v $(VIEWS)/$(1).pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).lib $(VIEWS)/$(1)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)_$(corner).$(mode).sdc))
VIEW_FILES = $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level)))

.PHONY: views check-views check-views-selftest
views: $(VIEWS)/index.txt

# $(1) level
define view_level
$(VIEW_WORK)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; cat $$(VIEW_DEF_$(1)) $$(VIEW_GDS_$(1)) $$(VIEW_ABSTRACT_$(1))/$(1).lef \
	  $$(foreach corner,$(VIEW_CORNERS),$$(VIEW_ABSTRACT_$(1))/$(1)_$$(corner).lib) | sha256sum > $$@.new \
	  || { rm -f $$@.new; echo "the final layout or the LEF and Liberty views of $(1) are missing"; exit 1; }
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(VIEWS)/$(1).gds: $(VIEW_WORK)/$(1).sha
	mkdir -p $$(@D)
	cp $$(VIEW_GDS_$(1)) $$@

$(VIEWS)/$(1).lef: $(VIEW_WORK)/$(1).sha
	mkdir -p $$(@D)
	cp $$(VIEW_ABSTRACT_$(1))/$(1).lef $$@

$(VIEWS)/$(1)_%.lib: $(VIEW_WORK)/$(1).sha
	mkdir -p $$(@D)
	cp $$(VIEW_ABSTRACT_$(1))/$(1)_$$*.lib $$@

# netlists with and without supply pins, and each corner's parasitics, from the final DEF
$(VIEWS)/$(1).v $(VIEWS)/$(1).pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).spef): THREADS = $(VIEW_THREADS)
$(VIEWS)/$(1).v $(VIEWS)/$(1).pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).spef) &: \
  $(VIEW_WORK)/$(1).sha flow/views/handoff.tcl flow/lib/parasitics.tcl $(filter $(VIEWS)/%,$(VIEW_LEF_$(1)))
	mkdir -p $(VIEWS)
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) VIEW_DESIGN=$(1) VIEW_OUT=$(VIEWS) VIEW_THREADS=$(VIEW_THREADS) \
	  VIEW_LEF="$(VIEW_LEF_$(1))" VIEW_DEF=$$(VIEW_DEF_$(1)) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $$(PNR_RUN) flow/views/handoff.tcl > $(VIEW_WORK)/$(1).handoff.log 2>&1 \
	  || { tail -n 20 $(VIEW_WORK)/$(1).handoff.log; rm -f $(VIEWS)/$(1).v; exit 1; }
endef

# $(1) level, $(2) mode, $(3) corner: clock arrival at the level's registers
define view_arrivals
$(VIEW_WORK)/$(1).$(2).$(3).arrivals: $(VIEWS)/$(1).v $(VIEWS)/$(1)_$(3).spef $(filter $(VIEWS)/%,$(call view_liberty,$(1),$(3))) \
  scripts/views/write_sdc.tcl constraints/$(1).$(2).sdc constraints/$(1).ports.sdc
	VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_WORK=$(VIEW_WORK) VIEW_STEP=measure \
	  VIEW_LIBERTY="$(call view_liberty,$(1),$(3))" VIEW_NETLIST=$(VIEWS)/$(1).v VIEW_SPEF=$(VIEWS)/$(1)_$(3).spef \
	  sta -no_init -exit scripts/views/write_sdc.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "no register arrival in $$@"; exit 1; }
endef

# $(1) level, $(2) mode, $(3) corner: the constraints with every port budget's reference resolved
define view_sdc
$(VIEWS)/$(1)_$(3).$(2).sdc: $(VIEW_WORK)/$(1).$(2).$(3).arrivals \
  scripts/views/write_sdc.tcl constraints/$(1).$(2).sdc constraints/$(1).ports.sdc
	VIEW_DESIGN=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_WORK=$(VIEW_WORK) VIEW_STEP=write VIEW_SDC=$$@ \
	  tclsh scripts/views/write_sdc.tcl || { rm -f $$@; exit 1; }
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_sdc,$(level),$(mode),$(corner)))\
  $(eval $(call view_arrivals,$(level),$(mode),$(corner))))))

# the index names every file and its use, and files of earlier hand-offs are removed
$(VIEWS)/index.txt: $(VIEW_FILES) scripts/views/index.sh
	scripts/views/index.sh $(VIEWS) $(notdir $(VIEW_FILES)) > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# each view read back by the tools that consume it, and the standalone constraints
# timed against the sign-off record
VIEW_CHECK_ENVIRONMENT = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(BUILD)/work/viewcheck \
  VIEWS_LEVELS="$(VIEW_LEVELS)" VIEWS_CORNERS="$(VIEW_CORNERS)" VIEWS_MODES="$(VIEW_MODES)" VIEWS_TOLERANCE=0.02 \
  VIEWS_PYTHON=$(or $(PYTHON_EXE),python3) VIEWS_SIGNOFF=$(VIEW_SIGNOFF) VIEWS_THREADS=$(VIEW_THREADS) VIEWS_LAYOUT_RUN="$(PNR_RUN)" \
  $(foreach level,$(VIEW_LEVELS),VIEWS_DEF_$(level)=$(VIEW_DEF_$(level)) VIEWS_LEF_$(level)="$(filter-out $(VIEWS)/%,$(VIEW_LEF_$(level)))" \
    $(foreach corner,$(VIEW_CORNERS),VIEWS_LIBERTY_$(level)_$(corner)="$(call view_check_liberty,$(level),$(corner))" \
      VIEWS_KIT_LIBERTY_$(level)_$(corner)="$(filter-out $(VIEWS)/%,$(call view_liberty,$(level),$(corner)))")) \
  $(foreach corner,$(VIEW_CORNERS),VIEWS_SIGNOFF_CORNER_$(corner)=$(VIEW_CELL_CORNER_$(corner)))

check-views check-views-selftest: THREADS = $(VIEW_THREADS)

check-views: $(VIEWS)/index.txt
	@$(VIEW_CHECK_ENVIRONMENT) scripts/views/run.sh check

check-views-selftest: $(VIEWS)/index.txt
	@$(VIEW_CHECK_ENVIRONMENT) scripts/views/run.sh selftest $(sort $(wildcard tests/cases/views/*.sed))

# pin tables of both levels for the integration notes, from each final DEF as it stands
.PHONY: pin-tables
pin-tables:
	mkdir -p doc/generated
	$(foreach level,$(VIEW_LEVELS),python3 scripts/pin_table/pin_table.py rst --def $(VIEW_DEF_$(level)) --design $(level) \
	  --target pin-tables --out doc/generated/$(level)_pins.rst &&) true

# sign-off figures for the integration notes, from the last whole run of each level
.PHONY: signoff-figures
signoff-figures:
	mkdir -p doc/generated
	python3 scripts/views/figures.py $(foreach level,$(VIEW_LEVELS),--report $(level) $(VIEW_SIGNOFF)/$(level)/report.json) \
	  --target signoff-figures --out doc/generated/signoff_figures.rst
