.PHONY: signoff signoff-partition signoff-top own-checks views

# every level from its sources to GDS, the sign-off command at each level, the
# partition first because the top's levels check reads its verdict, and the
# project's own checks; run outside CI, in the background
signoff: signoff-top own-checks

signoff-partition:
	$(MAKE) THREADS=$(THREADS) synth-partition partition-final partition-views
	signoff run signoff/shg_partition.toml -j $(THREADS)

signoff-top: signoff-partition
	$(MAKE) THREADS=$(THREADS) synth-top top-final
	signoff run signoff/shg_top.toml -j $(THREADS)

# what the sign-off command does not measure
own-checks:
	$(MAKE) THREADS=$(THREADS) check-floorplan check-scan-shift check-xprop check-latency check-credit check-flat-timing check-tm2 check-antenna check-ir-sum eq-final

# hand-off views of both levels, for chip integration
views: partition-final partition-views top-final top-views
	mkdir -p $(BUILD)/views
	cp $(BUILD)/shg_partition/final/shg_partition.gds $(BUILD)/shg_partition/final/shg_partition.v \
	   $(BUILD)/shg_partition/final/shg_partition.spef $(BUILD)/shg_partition/views/shg_partition.lef \
	   $(BUILD)/shg_partition/views/shg_partition_*.lib $(BUILD)/views/
	cp $(BUILD)/shg_top/final/shg_top.gds $(BUILD)/shg_top/views/shg_top.v $(BUILD)/shg_top/views/shg_top.spef \
	   $(BUILD)/shg_top/views/shg_top.lef $(BUILD)/shg_top/views/shg_top_*.lib $(BUILD)/views/
	cp constraints/shg_top.func.sdc constraints/shg_top.shift.sdc constraints/shg_top.ports.sdc $(BUILD)/views/
