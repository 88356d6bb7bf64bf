.PHONY: ci

# every landing: the bench, synthesis, the flow as far as it goes and its checks
ci:
	THREADS=$(THREADS) scripts/ci.sh
