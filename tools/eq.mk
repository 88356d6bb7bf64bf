# equivalence of the layout's last netlist to the RTL
EQ_FINAL := $(BUILD)/work/eq_final
EQ_FINAL_NET_partition := $(BUILD)/shg_partition/final/shg_partition.v
EQ_FINAL_NET_top := $(BUILD)/shg_top/final/shg_top.v
EQ_FINAL_REF_top := --blackbox shg_partition

.PHONY: eq-final eq-final-partition eq-final-top

eq-final: eq-final-partition eq-final-top

# the scan outputs exist only in the layout, so both sides are compared without them,
# with scan_en held low; the synthesis stages serve as hints for register names
# $(1) level, $(2) top module, $(3) synthesis folder
define run_final_equivalence
	rm -rf $(EQ_FINAL)/$(1)
	mkdir -p $(EQ_FINAL)/$(1)/in
	test -s $(EQ_FINAL_NET_$(1)) || { echo "no netlist $(EQ_FINAL_NET_$(1))"; exit 1; }
	@$(GATESYN) ref --top $(2) --remove-port scan_out $(addprefix --lib ,$(IHP_LIBERTY)) $(EQ_FINAL_REF_$(1)) $(RTL_COMMON) $(RTL_IHP) \
	  -o $(EQ_FINAL)/$(1)/in/ref.v --findings $(EQ_FINAL)/$(1)/in/ref.findings > $(EQ_FINAL)/$(1)/ref.log 2>&1 || { tail -n 20 $(EQ_FINAL)/$(1)/ref.log; exit 1; }
	python3 scripts/netlist_drop_port.py $(EQ_FINAL_NET_$(1)) $(2) $(EQ_FINAL)/$(1)/in/net.v scan_out
	cp -r $(3)/stages $(EQ_FINAL)/$(1)/in/stages
	@golden=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_FINAL)/$(1)/in/ref.findings && golden=dont_care; \
	libraries=$$(printf "'%s', " $(IHP_LIBERTY)); \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|@GOLDEN_X@|$$golden|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' tools/eqcheck/$(2).yaml > $(EQ_FINAL)/$(1)/job.yaml
	cd $$(realpath $(EQ_FINAL)/$(1)) || exit 1; SECONDS=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; echo "exit $$status after $$SECONDS s" >> eqcheck.out; tail -n 6 eqcheck.out; exit $$status
endef

eq-final-partition:
	$(call run_final_equivalence,partition,shg_partition,$(SYNTH_PARTITION))

eq-final-top:
	$(call run_final_equivalence,top,shg_top,$(SYNTH_TOP))
