# protocol models, run outside CI

MODEL_BUILD := $(BUILD)/work/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS := bank_pipeline frame_order
RUMUR_FLAGS := --threads $(MODEL_THREADS) --colour off
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

# counterexample variants and the property each must break
bank_pipeline_VARIANT := s/^  CARRY_REGISTERS : 2;/  CARRY_REGISTERS : 1;/;s/^  COUNT_WRAPS : true;/  COUNT_WRAPS : false;/
bank_pipeline_FAILURE := invariant "every increment counted exactly once" failed
frame_order_VARIANT := s/^  DISCARD_AFTER_CLEAR : true;/  DISCARD_AFTER_CLEAR : false;/
frame_order_FAILURE := second residual without the first

.PHONY: model model-counterexample
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%_variant.c $(MODEL_BUILD)/%_variant.m

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%_variant.m: model/%.m
	@mkdir -p $(@D)
	sed '$($*_VARIANT)' $< > $@
	@! cmp -s $< $@ || { echo "$@: variant constants not found"; exit 1; }

$(MODEL_BUILD)/%_variant.c: $(MODEL_BUILD)/%_variant.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E 'states, [0-9]+ rules fired' $$log | tr -d '\t'); \
	  echo "$$name: $$summary ($$seconds s wall)"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    grep -v '^\s*thread' $$log | tail -60; \
	    echo "$$name: FAIL (exit $$status, see $$log)"; exit 1; \
	  fi; \
	  echo "$$name: PASS"; \
	done

model-counterexample: $(MODELS:%=$(MODEL_BUILD)/%_variant.verifier)
	@for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$${name}_variant.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$${name}_variant.verifier > $$log 2>&1; status=$$?; \
	  case $$name in \
	    bank_pipeline) expected='$(bank_pipeline_FAILURE)';; \
	    frame_order) expected='$(frame_order_FAILURE)';; \
	  esac; \
	  if [ $$status -eq 1 ] && grep -qF "$$expected" $$log; then \
	    echo "$$name variant: failed as expected ($$expected), trace in $$log"; \
	  else \
	    grep -v '^\s*thread' $$log | tail -30; \
	    echo "$$name variant: FAIL, expected '$$expected' (exit $$status)"; exit 1; \
	  fi; \
	done
