.PHONY: signoff signoff-partition signoff-top own-checks

# every level from its sources to GDS, the sign-off command at each level and the
# project's own checks, with one line a level and check at the end; run outside
# CI, in the background
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# one level alone, the partition first because the top's levels check reads its verdict
signoff-partition:
	$(MAKE) THREADS=$(THREADS) synth-partition partition-final partition-views
	signoff run signoff/shg_partition.toml -j $(THREADS)

signoff-top: signoff-partition
	$(MAKE) THREADS=$(THREADS) synth-top top-final top-views
	signoff run signoff/shg_top.toml -j $(THREADS)

# what the sign-off command does not measure
own-checks:
	$(MAKE) THREADS=$(THREADS) check-floorplan check-scan-shift check-xprop check-latency check-credit check-flat-timing \
	  check-clock-slew slew-report check-tm2 check-antenna check-ir-sum power-breakdown eq-final check-rtl-trees sim-sky130-netlist check-views
