PARTITION := shg_partition
PARTITION_BUILD := $(BUILD)/$(PARTITION)
PARTITION_NETLIST := $(PARTITION_BUILD)/synth/synth.v
PARTITION_SDC := constraints/$(PARTITION).func.sdc
PARTITION_SDC_FILES := $(PARTITION_SDC) constraints/$(PARTITION).ports.sdc
PARTITION_FLOW := flow/$(PARTITION)
PARTITION_FLOW_LIB := flow/lib/scan.tcl flow/lib/synchronizer.tcl flow/lib/reports.tcl flow/lib/tracks.tcl flow/lib/channels.tcl flow/lib/clock_tree.tcl
PARTITION_SETUP := $(PARTITION_FLOW_LIB) $(PARTITION_FLOW)/setup.tcl
PARTITION_THREADS := 4
PARTITION_FINAL := $(PARTITION_BUILD)/final/$(PARTITION)
PARTITION_VIEW_STAGE ?= final
PARTITION_VIEW_ODB = $(if $(filter final,$(PARTITION_VIEW_STAGE)),$(PARTITION_FINAL).odb,$(PARTITION_BUILD)/$(PARTITION_VIEW_STAGE)/$(PARTITION_VIEW_STAGE).odb)
FLOW_HOME ?= /opt/orfs/flow

export PARTITION_BUILD PARTITION_NETLIST PARTITION_SDC PDK_ROOT FLOW_HOME

# each stage is redone when the content of its scripts, constraints or the stage
# before it changes
$(eval $(call stamp,partition_floorplan,$(PARTITION_NETLIST) $(PARTITION_SETUP) $(PARTITION_FLOW)/floorplan.tcl))
$(eval $(call stamp,partition_pdn,$(PARTITION_SETUP) $(PARTITION_FLOW)/pdn.tcl $(PARTITION_BUILD)/floorplan/floorplan.odb))
$(eval $(call stamp,partition_place,$(PARTITION_SETUP) $(PARTITION_FLOW)/place.tcl $(PARTITION_SDC_FILES) $(PARTITION_BUILD)/pdn/pdn.odb))
$(eval $(call stamp,partition_cts,$(PARTITION_SETUP) $(PARTITION_FLOW)/cts.tcl $(PARTITION_SDC_FILES) $(PARTITION_BUILD)/place/place.odb))
$(eval $(call stamp,partition_grt,$(PARTITION_SETUP) $(PARTITION_FLOW)/grt.tcl $(PARTITION_SDC_FILES) $(PARTITION_BUILD)/cts/cts.odb))
$(eval $(call stamp,partition_route,$(PARTITION_SETUP) flow/lib/eco.tcl $(PARTITION_FLOW)/route.tcl $(PARTITION_SDC_FILES) $(PARTITION_BUILD)/grt/grt.odb))
$(eval $(call stamp,partition_eco,$(PARTITION_SETUP) flow/lib/eco.tcl flow/lib/parasitics.tcl $(PARTITION_FLOW)/eco.tcl $(PARTITION_SDC_FILES) $(PARTITION_BUILD)/route/route.odb))
$(eval $(call stamp,partition_final,$(PARTITION_SETUP) $(PARTITION_FLOW)/final.tcl $(PARTITION_BUILD)/eco/eco.odb))
$(eval $(call stamp,partition_views,$(PARTITION_SETUP) flow/lib/parasitics.tcl $(PARTITION_FLOW)/abstract.tcl $(PARTITION_FLOW)/timing_model.tcl $(PARTITION_SDC_FILES) $(PARTITION_VIEW_ODB)))
$(eval $(call stamp,partition_picture,flow/lib/picture.tcl $(PARTITION_BUILD)/place/place.def))

# the netlist comes from synthesis, and each stamp reads the stage before it
$(BUILD)/stamps/partition_floorplan.sha: | $(PARTITION_NETLIST)
$(BUILD)/stamps/partition_pdn.sha: $(PARTITION_BUILD)/floorplan/floorplan.odb
$(BUILD)/stamps/partition_place.sha: $(PARTITION_BUILD)/pdn/pdn.odb
$(BUILD)/stamps/partition_cts.sha: $(PARTITION_BUILD)/place/place.odb
$(BUILD)/stamps/partition_grt.sha: $(PARTITION_BUILD)/cts/cts.odb
$(BUILD)/stamps/partition_route.sha: $(PARTITION_BUILD)/grt/grt.odb
$(BUILD)/stamps/partition_eco.sha: $(PARTITION_BUILD)/route/route.odb
$(BUILD)/stamps/partition_final.sha: $(PARTITION_BUILD)/eco/eco.odb
$(BUILD)/stamps/partition_views.sha: $(PARTITION_VIEW_ODB)
$(BUILD)/stamps/partition_picture.sha: $(PARTITION_BUILD)/place/place.odb

.PHONY: partition-floorplan partition-pdn partition-place partition-cts partition-grt partition-route
.PHONY: partition-eco partition-final partition-views partition-pictures partition-picture place route

partition-floorplan: $(PARTITION_BUILD)/floorplan/floorplan.odb
partition-pdn: $(PARTITION_BUILD)/pdn/pdn.odb
partition-place: $(PARTITION_BUILD)/place/place.odb partition-pictures
partition-cts: $(PARTITION_BUILD)/cts/cts.odb
partition-grt: $(PARTITION_BUILD)/grt/grt.odb
partition-route: $(PARTITION_BUILD)/route/route.odb
partition-eco: $(PARTITION_BUILD)/eco/eco.odb
partition-final: $(PARTITION_FINAL).gds
partition-views: $(PARTITION_BUILD)/views/$(PARTITION).lef $(foreach corner,slow typ fast,$(PARTITION_BUILD)/views/$(PARTITION)_$(corner).lib)
partition-pictures: $(PARTITION_BUILD)/pictures/place.png
partition-picture: doc/pictures/$(PARTITION).png
place: partition-place
route: partition-route

# stages, each from the database of the stage before
$(PARTITION_BUILD)/%.odb $(PARTITION_BUILD)/%.def $(PARTITION_BUILD)/%.lef $(PARTITION_BUILD)/%.lib: override THREADS = $(PARTITION_THREADS)

$(PARTITION_BUILD)/floorplan/floorplan.odb: $(BUILD)/stamps/partition_floorplan.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 40 $(@D)/floorplan.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/pdn/pdn.odb: $(BUILD)/stamps/partition_pdn.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -n 40 $(@D)/pdn.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/place/place.odb: $(BUILD)/stamps/partition_place.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/place.tcl > $(@D)/place.log 2>&1 || { tail -n 40 $(@D)/place.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/cts/cts.odb: $(BUILD)/stamps/partition_cts.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 40 $(@D)/cts.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/grt/grt.odb: $(BUILD)/stamps/partition_grt.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/grt.tcl > $(@D)/grt.log 2>&1 || { tail -n 40 $(@D)/grt.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/route/route.odb: $(BUILD)/stamps/partition_route.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/route.tcl > $(@D)/route.log 2>&1 || { tail -n 40 $(@D)/route.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/eco/eco.odb: $(BUILD)/stamps/partition_eco.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 40 $(@D)/eco.log; rm -f $@; exit 1; }
	cat $(@D)/eco.rpt

$(PARTITION_FINAL).odb $(PARTITION_FINAL).def &: $(BUILD)/stamps/partition_final.sha
	mkdir -p $(@D)
	$(PNR_RUN) $(PARTITION_FLOW)/final.tcl > $(@D)/final.log 2>&1 || { tail -n 40 $(@D)/final.log; rm -f $(PARTITION_FINAL).odb; exit 1; }

# GDS of the final layout with the kit's cells and the banks merged in
PARTITION_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PARTITION_LEF := $(addprefix $(PARTITION_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
PARTITION_CELL_GDS := $(addprefix $(PARTITION_PLATFORM)/gds/,sg13g2_stdcell.gds RM_IHPSG13_1P_512x64_c2_bm_bist.gds)

$(PARTITION_FINAL).gds: $(PARTITION_FINAL).def flow/lib/stream.py
	klayout -zz -r flow/lib/stream.py -rd def=$< -rd lef="$(PARTITION_LEF)" -rd gds="$(PARTITION_CELL_GDS)" \
	  -rd map=$(PARTITION_PLATFORM)/sg13g2.map -rd out=$@ > $(@D)/stream.log 2>&1 || { tail -n 20 $(@D)/stream.log; rm -f $@; exit 1; }

# views for the top, each corner in a session of its own, from an SDC without the
# driving cell, which would otherwise be counted into every arc
$(PARTITION_BUILD)/views/view.sdc: $(PARTITION_SDC_FILES)
	mkdir -p $(@D)
	sed -e '/^source .*$(PARTITION)\.ports\.sdc\]$$/{r constraints/$(PARTITION).ports.sdc' -e 'd;}' -e '/set_driving_cell/d' $(PARTITION_SDC) > $@

$(PARTITION_BUILD)/views/$(PARTITION).lef: $(BUILD)/stamps/partition_views.sha
	mkdir -p $(@D)
	VIEW_STAGE=$(PARTITION_VIEW_STAGE) $(PNR_RUN) $(PARTITION_FLOW)/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -n 40 $(@D)/abstract.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/views/$(PARTITION)_%.lib: $(PARTITION_BUILD)/views/view.sdc $(BUILD)/stamps/partition_views.sha
	VIEW_STAGE=$(PARTITION_VIEW_STAGE) CORNER=$* $(PNR_RUN) $(PARTITION_FLOW)/timing_model.tcl > $(@D)/timing_model_$*.log 2>&1 || { tail -n 40 $(@D)/timing_model_$*.log; rm -f $@; exit 1; }

$(PARTITION_BUILD)/pictures/place.png: $(BUILD)/stamps/partition_picture.sha
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PARTITION_BUILD)/place/place.def PICTURE_PNG=$@ \
	  openroad -exit -no_init -threads $(PARTITION_THREADS) flow/lib/picture.tcl > $(@D)/place.log 2>&1 || { tail -n 20 $(@D)/place.log; exit 1; }

# the committed picture of the routed partition, cut to 64 colours to keep it small
doc/pictures/$(PARTITION).png: $(PARTITION_FINAL).def flow/lib/picture.tcl
	mkdir -p $(@D) $(PARTITION_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PARTITION_BUILD)/pictures/final.png PICTURE_WIDTH=800 \
	  openroad -exit -no_init -threads $(PARTITION_THREADS) flow/lib/picture.tcl > $(PARTITION_BUILD)/pictures/final.log 2>&1 || { tail -n 20 $(PARTITION_BUILD)/pictures/final.log; exit 1; }
	magick $(PARTITION_BUILD)/pictures/final.png -colors 64 PNG8:$@
