TOP_FLOW := flow/shg_top
TOP_BUILD := $(BUILD)/shg_top
TOP_THREADS := 4

TOP_NETLIST ?= $(BUILD)/shg_top/synth/synth.v
TOP_SDC ?= $(BUILD)/shg_top/synth/synth.sdc
TOP_PARTITION_VIEWS ?= $(BUILD)/shg_partition/views
TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/shg_partition.lef
TOP_PARTITION_LIB_SLOW ?= $(TOP_PARTITION_VIEWS)/shg_partition_slow.lib
TOP_PARTITION_LIB_FAST ?= $(TOP_PARTITION_VIEWS)/shg_partition_fast.lib

TOP_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST)
TOP_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl $(sort $(wildcard flow/lib/*.tcl))
TOP_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TOP_THREADS=$(TOP_THREADS) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
  TOP_PARTITION_LEF=$(TOP_PARTITION_LEF) TOP_PARTITION_LIB_SLOW=$(TOP_PARTITION_LIB_SLOW) TOP_PARTITION_LIB_FAST=$(TOP_PARTITION_LIB_FAST)

# each stage is redone when its script, the common scripts or the stage before it change
$(eval $(call stamp,top_floorplan,$(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(TOP_INPUTS)))
$(eval $(call stamp,top_pdn,$(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/floorplan/shg_top.odb))
$(eval $(call stamp,top_place,$(TOP_COMMON) $(TOP_FLOW)/place.tcl $(TOP_BUILD)/pdn/shg_top.odb))
$(eval $(call stamp,top_cts,$(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_BUILD)/place/shg_top.odb))
$(eval $(call stamp,top_route,$(TOP_COMMON) $(TOP_FLOW)/route.tcl $(TOP_BUILD)/cts/shg_top.odb))
$(eval $(call stamp,top_eco,$(TOP_COMMON) $(TOP_FLOW)/eco.tcl $(TOP_SDC) $(TOP_PARTITION_LIB_SLOW) $(TOP_PARTITION_LIB_FAST) $(TOP_BUILD)/route/shg_top.odb))
$(eval $(call stamp,top_final,$(TOP_COMMON) $(TOP_FLOW)/final.tcl $(TOP_BUILD)/eco/shg_top.odb))
$(eval $(call stamp,top_picture_place,$(TOP_FLOW)/picture.tcl $(TOP_BUILD)/place/shg_top.def))

# synthesis writes the flow's SDC beside the netlist
$(TOP_SDC): $(TOP_NETLIST)

$(BUILD)/stamps/top_floorplan.sha: $(TOP_INPUTS)
$(BUILD)/stamps/top_pdn.sha: $(TOP_BUILD)/floorplan/shg_top.odb
$(BUILD)/stamps/top_place.sha: $(TOP_BUILD)/pdn/shg_top.odb
$(BUILD)/stamps/top_cts.sha: $(TOP_BUILD)/place/shg_top.odb
$(BUILD)/stamps/top_route.sha: $(TOP_BUILD)/cts/shg_top.odb
$(BUILD)/stamps/top_eco.sha: $(TOP_BUILD)/route/shg_top.odb
$(BUILD)/stamps/top_final.sha: $(TOP_BUILD)/eco/shg_top.odb
$(BUILD)/stamps/top_picture_place.sha: $(TOP_BUILD)/place/shg_top.odb

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-pictures top-picture place route
top-floorplan: $(TOP_BUILD)/floorplan/shg_top.odb
top-pdn: $(TOP_BUILD)/pdn/shg_top.odb
top-place: $(TOP_BUILD)/place/shg_top.odb
top-cts: $(TOP_BUILD)/cts/shg_top.odb
top-route: $(TOP_BUILD)/route/shg_top.odb
top-eco: $(TOP_BUILD)/eco/shg_top.odb
top-final: $(TOP_BUILD)/final/shg_top.gds
top-pictures: $(TOP_BUILD)/pictures/place.png
top-picture: doc/pictures/shg_top.png doc/pictures/shg_top_spine_west.png doc/pictures/shg_top_spine_east.png
place: top-place top-pictures
route: top-route

$(foreach stage,floorplan pdn place cts route eco final,$(TOP_BUILD)/$(stage)/shg_top.odb) $(TOP_BUILD)/final/shg_top.def $(TOP_BUILD)/final/shg_top.v: THREADS = $(TOP_THREADS)

# $(1) stage, $(2) database of the stage before
define top_stage
	rm -rf $(TOP_BUILD)/$(1)
	mkdir -p $(TOP_BUILD)/$(1)
	$(TOP_ENV) STAGE_IN=$(2) STAGE_OUT=$(TOP_BUILD)/$(1) $(PNR_RUN) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/$(1)/$(1).log; rm -f $@; exit 1; }
endef

$(TOP_BUILD)/floorplan/shg_top.odb: $(BUILD)/stamps/top_floorplan.sha
	$(call top_stage,floorplan,)
	cat $(TOP_BUILD)/floorplan/floorplan.rpt

$(TOP_BUILD)/pdn/shg_top.odb: $(BUILD)/stamps/top_pdn.sha
	$(call top_stage,pdn,$(TOP_BUILD)/floorplan/shg_top.odb)
	grep PSM-0040 $(TOP_BUILD)/pdn/pdn.log

$(TOP_BUILD)/place/shg_top.odb: $(BUILD)/stamps/top_place.sha
	$(call top_stage,place,$(TOP_BUILD)/pdn/shg_top.odb)
	cat $(TOP_BUILD)/place/place.rpt $(TOP_BUILD)/place/scan_chains.rpt

$(TOP_BUILD)/cts/shg_top.odb: $(BUILD)/stamps/top_cts.sha
	$(call top_stage,cts,$(TOP_BUILD)/place/shg_top.odb)
	cat $(TOP_BUILD)/cts/cts.rpt

$(TOP_BUILD)/route/shg_top.odb: $(BUILD)/stamps/top_route.sha
	$(call top_stage,route,$(TOP_BUILD)/cts/shg_top.odb)
	cat $(TOP_BUILD)/route/route.rpt

$(TOP_BUILD)/eco/shg_top.odb: $(BUILD)/stamps/top_eco.sha
	$(call top_stage,eco,$(TOP_BUILD)/route/shg_top.odb)
	cat $(TOP_BUILD)/eco/eco.rpt

$(TOP_BUILD)/final/shg_top.odb $(TOP_BUILD)/final/shg_top.def $(TOP_BUILD)/final/shg_top.v &: $(BUILD)/stamps/top_final.sha
	$(call top_stage,final,$(TOP_BUILD)/eco/shg_top.odb)
	cat $(TOP_BUILD)/final/final.rpt

# GDS of the final layout with the partitions, the kit's cells and the SRAMs merged in
# the reader looks for a relative LEF beside the DEF and drops what it can't find,
# vias included, with only a warning, so every path is made absolute
# the merge script's exit code is left to the check after it, which counts the vias
# of the top's own wiring and reads every other error of the merge from its log
TOP_PARTITION_GDS ?= $(BUILD)/shg_partition/final/shg_partition.gds
TOP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_LEF = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(TOP_SRAMS),$(IHP)/sg13g2_sram/lef/$(master).lef) $(TOP_PARTITION_LEF)
TOP_CELL_GDS = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach master,$(TOP_SRAMS),$(IHP)/sg13g2_sram/gds/$(master).gds) $(TOP_PARTITION_GDS)

$(TOP_BUILD)/final/shg_top.gds: $(TOP_BUILD)/final/shg_top.def $(TOP_PARTITION_GDS) flow/lib/stream.py $(TOP_FLOW)/check_gds.py
	rm -f $@
	klayout -zz -r flow/lib/stream.py -rd def=$< -rd lef="$(abspath $(TOP_LEF))" -rd gds="$(abspath $(TOP_CELL_GDS))" \
	  -rd map=$(TOP_PLATFORM)/sg13g2.map -rd out=$@ > $(@D)/stream.log 2>&1 || true
	klayout -zz -r $(TOP_FLOW)/check_gds.py -rd gds=$@ -rd def=$< -rd lef="$(TOP_LEF)" -rd partition=$(TOP_PARTITION_GDS) -rd stream_log=$(@D)/stream.log \
	  > $(@D)/check_gds.log 2>&1 || { tail -n 20 $(@D)/check_gds.log; rm -f $@; exit 1; }
	cat $(@D)/stream.log $(@D)/check_gds.log

# pictures come from OpenROAD itself, which reads the DEF
TOP_PICTURE_ENV = QT_QPA_PLATFORM=offscreen PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TOP_PARTITION_LEF=$(TOP_PARTITION_LEF)

$(TOP_BUILD)/pictures/place.png: $(BUILD)/stamps/top_picture_place.sha
	mkdir -p $(@D)
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(TOP_BUILD)/place/shg_top.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=2 openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/picture.tcl > $(@D)/place.log 2>&1 \
	  || { tail -n 20 $(@D)/place.log; exit 1; }

# the committed picture of the final layout
doc/pictures/shg_top.png: $(TOP_BUILD)/final/shg_top.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D) $(TOP_BUILD)/pictures
	$(TOP_PICTURE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/pictures/final.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/pictures/final.log; exit 1; }

# close views of both ends of the spine
doc/pictures/shg_top_spine_%.png: $(TOP_BUILD)/final/shg_top.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D) $(TOP_BUILD)/pictures
	$(TOP_PICTURE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_VIEW=spine_$* \
	  openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/pictures/spine_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/pictures/spine_$*.log; exit 1; }

# hand-off views of the top: LEF, parasitics and final netlist in one session, then
# each corner's Liberty view in a session of its own, from an SDC without the
# driving cell, which would otherwise be counted into every arc
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TOP_THREADS=$(TOP_THREADS) TOP_PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
  STAGE_IN=$(TOP_BUILD)/final/shg_top.odb STAGE_OUT=$(TOP_VIEWS)
$(eval $(call stamp,top_views,$(TOP_FLOW)/views.tcl flow/views/lef.tcl flow/lib/parasitics.tcl $(TOP_FLOW)/settings.tcl $(TOP_BUILD)/final/shg_top.odb \
  $(foreach corner,slow typ fast,$(TOP_PARTITION_VIEWS)/shg_partition_$(corner).lib)))
$(BUILD)/stamps/top_views.sha: $(TOP_BUILD)/final/shg_top.odb

.PHONY: top-views
top-views: $(TOP_VIEWS)/shg_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/shg_top_$(corner).lib)

$(TOP_VIEWS)/view.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

$(TOP_VIEWS)/shg_top.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/shg_top_$(corner).spef) $(TOP_VIEWS)/shg_top.v &: $(BUILD)/stamps/top_views.sha
	mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_ENV) VIEW_STEP=abstract $(PNR_RUN) $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/abstract.log 2>&1 \
	  || { tail -n 40 $(TOP_VIEWS)/abstract.log; rm -f $(TOP_VIEWS)/shg_top.lef; exit 1; }

$(TOP_VIEWS)/shg_top_%.lib: $(TOP_VIEWS)/view.sdc $(TOP_VIEWS)/shg_top_%.spef
	$(TOP_VIEW_ENV) VIEW_STEP=timing CORNER=$* $(PNR_RUN) $(TOP_FLOW)/views.tcl > $(TOP_VIEWS)/timing_model_$*.log 2>&1 \
	  || { tail -n 40 $(TOP_VIEWS)/timing_model_$*.log; rm -f $@; exit 1; }
