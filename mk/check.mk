# floorplan and scan targets on the placed layouts
CHECK_BUILD := $(BUILD)/work/fpcheck
CHECK_THREADS := 2
CHECK_CASES := $(sort $(wildcard tests/cases/floorplan/*.sed))
CHECK_CHAINS := $(CHECK_BUILD)/partition/chains.txt

CHECK_DEF_partition := $(BUILD)/shg_partition/place/place.def
CHECK_FLOORPLAN_DEF_partition := $(BUILD)/shg_partition/floorplan/floorplan.def
CHECK_DEF_top := $(BUILD)/shg_top/place/shg_top.def
CHECK_FLOORPLAN_DEF_top := $(BUILD)/shg_top/floorplan/shg_top.def

CHECK_OPENROAD = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) CHECK_PARTITION_LEF=$(BUILD)/shg_partition/views/shg_partition.lef \
  CHECK_PARTITION_CHAINS=$(CHECK_CHAINS) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

# $(1) level, $(2) placed DEF, $(3) report, $(4) more settings, $(5) nonempty to let
# failed targets pass; the report's last line tells a finished check from a crash
define check_floorplan
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF_$(1)) CHECK_FLOW=flow/shg_$(1) \
	  CHECK_REPORT=$(3) $(4) $(CHECK_OPENROAD) > $(basename $(3)).log 2>&1; status=$$?; \
	  if grep -q '^result ' $(3) 2>/dev/null; then cat $(3); \
	  else tail -n 20 $(basename $(3)).log; echo "the floorplan check did not finish"; status=2; fi; \
	  $(if $(5),test $$status -le 1,exit $$status)
endef

.PHONY: check-floorplan check-floorplan-partition check-floorplan-top check-floorplan-selftest

# both levels run, whatever the first one finds
# a failed target is open while signoff/pending lists it
check-floorplan:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan-partition || scripts/pending_targets.sh partition $(CHECK_BUILD)/partition/report.txt || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || scripts/pending_targets.sh top $(CHECK_BUILD)/top/report.txt || status=1; \
	exit $$status

check-floorplan-partition:
	$(call check_floorplan,partition,$(CHECK_DEF_partition),$(CHECK_BUILD)/partition/report.txt,CHECK_CHAINS_OUT=$(CHECK_CHAINS))

# the top counts the partition's chains into the balance of clk_core
check-floorplan-top: $(CHECK_CHAINS)
	$(call check_floorplan,top,$(CHECK_DEF_top),$(CHECK_BUILD)/top/report.txt)

$(CHECK_CHAINS): $(CHECK_DEF_partition) scripts/check_floorplan.tcl flow/lib/synchronizer.tcl
	$(call check_floorplan,partition,$(CHECK_DEF_partition),$(CHECK_BUILD)/partition/report.txt,CHECK_CHAINS_OUT=$(CHECK_CHAINS),keep)
	@test -s $@ || { echo "the partition's chains could not be traced"; exit 1; }

# each case derives a bad layout from a good one, and passes only where its target
# passes on the good layout and fails on the derived one with the check's own verdict
check-floorplan-selftest: $(CHECK_CHAINS)
	@mkdir -p $(CHECK_BUILD)/selftest
	@test -n "$(CHECK_CASES)" || { echo "no cases in tests/cases/floorplan"; exit 1; }
	@status=0; \
	for level in partition top; do \
	  if [ $$level = top ]; then source=$(CHECK_DEF_top); floorplan=$(CHECK_FLOORPLAN_DEF_top); \
	  else source=$(CHECK_DEF_partition); floorplan=$(CHECK_FLOORPLAN_DEF_partition); fi; \
	  cases=$$(ls $(CHECK_CASES) | grep "/$${level}_"); \
	  [ -n "$$cases" ] || continue; \
	  good=$(CHECK_BUILD)/selftest/$$level-good.txt; \
	  rm -f $$good; \
	  CHECK_LEVEL=$$level CHECK_DEF=$$source CHECK_FLOORPLAN_DEF=$$floorplan CHECK_FLOW=flow/shg_$$level \
	    CHECK_REPORT=$$good $(CHECK_OPENROAD) > $${good%.txt}.log 2>&1; \
	  if ! grep -q '^result ' $$good 2>/dev/null; then \
	    echo "FAIL $$level: the check did not finish on $$source, see $${good%.txt}.log"; status=1; continue; \
	  fi; \
	  for case in $$cases; do \
	    name=$$(basename $$case .sed); \
	    target=$$(sed -n 's/^# expect: //p' $$case); \
	    bad=$(CHECK_BUILD)/selftest/$$name.def; \
	    report=$(CHECK_BUILD)/selftest/$$name.txt; \
	    sed -f $$case $$source > $$bad; \
	    if [ -z "$$target" ]; then \
	      echo "FAIL $$name: no expected target in $$case"; status=1; continue; \
	    elif ! grep -q "^$$target  *PASS" $$good; then \
	      echo "FAIL $$name: $$target does not pass on $$source, so the case proves nothing"; status=1; continue; \
	    elif cmp -s $$source $$bad; then \
	      echo "FAIL $$name: the case changed nothing in $$source"; status=1; continue; \
	    fi; \
	    rm -f $$report; \
	    CHECK_LEVEL=$$level CHECK_DEF=$$bad CHECK_FLOORPLAN_DEF=$$floorplan CHECK_FLOW=flow/shg_$$level \
	      CHECK_REPORT=$$report $(CHECK_OPENROAD) > $${report%.txt}.log 2>&1; code=$$?; \
	    if [ $$code -eq 1 ] && grep -q '^result FAIL' $$report && grep -q "^$$target  *FAIL" $$report; then \
	      echo "pass $$name: $$(grep "^$$target  *FAIL" $$report)"; \
	    else \
	      echo "FAIL $$name: exit $$code without a failure of $$target, see $$report"; status=1; \
	    fi; \
	    rm -f $$bad; \
	  done; \
	done; \
	exit $$status

# credit round trip of the record path against the specification's TOP_RECORD_DEPTH of 8,
# and records held back for want of a credit while the top drains at full rate
CREDIT_BUILD := $(BUILD)/work/credit

.PHONY: check-credit check-credit-selftest

check-credit check-credit-selftest: SIM_THREADS = 2
CREDIT_ENVIRONMENT = PDK_ROOT=$(PDK_ROOT) CREDIT_BUILD=$(CREDIT_BUILD) CREDIT_LIMIT=8 \
  CREDIT_SIMULATE="$(SIM_RUN) $(SIM_BUILD_CAP) $(SIM_DEFINES)" CREDIT_TOP="$(SIM_TOP)" CREDIT_FILELIST="$(SIM_FILELIST)" \
  CREDIT_RTL="$(RTL_COMMON) $(RTL_IHP)"

check-credit:
	@$(CREDIT_ENVIRONMENT) scripts/credit/run.sh check

check-credit-selftest:
	@$(CREDIT_ENVIRONMENT) scripts/credit/run.sh selftest $(sort $(wildcard tests/cases/credit/*.sed))

# one RTL tree for both kits, with its settings in mk/sky130.mk
check-rtl-trees check-rtl-trees-selftest: $(SYNTH_SKY130_PARTITION)/sources.txt $(SYNTH_SKY130_TOP)/sources.txt
	@$(TREES_ENVIRONMENT) scripts/rtl_trees/run.sh $(if $(filter check-rtl-trees,$@),check,selftest $(TREES_CASES))
