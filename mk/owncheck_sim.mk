# scan shift through every chain, and control outputs without unknowns after reset
SIMULATION_CHECK_BUILD := $(BUILD)/work/ownsim
SIMULATION_CHECK_THREADS := 4
SIMULATION_CHECK_SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow

# the SRAM models hold no scan flops and only complete the netlists
SIMULATION_CHECK_KIT_CELLS := $(IHP)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIMULATION_CHECK_CELLS := $(SIMULATION_CHECK_BUILD)/models/sg13g2_stdcell.v $(IHP)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(addprefix $(IHP)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# flops get 100 ps from clock to output in a copy of the kit's models, because behind
# zero-delay clock buffers and gates a flop could otherwise take its neighbour's new value
$(SIMULATION_CHECK_BUILD)/models/sg13g2_stdcell.v: $(SIMULATION_CHECK_KIT_CELLS)
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
	  -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' $< > $@
	@grep -q 'buf #(0.1) (Q, int_fwire_IQ)' $@ || { echo "no flop output found in $<"; rm -f $@; exit 1; }

.PHONY: check-scan-shift check-scan-shift-selftest check-xprop check-xprop-selftest

# scan shift on the routed netlists, the top with the partition's netlist inside
SCAN_ENVIRONMENT = SIMULATE="$(SIMULATION_CHECK_RUN)" SIMULATE_TOP="$(SIMULATION_CHECK_TOP)" SIMULATE_DEFINE="$(SIMULATION_CHECK_DEFINE)" \
  SCAN_BUILD=$(SIMULATION_CHECK_BUILD)/scan SCAN_CELLS="$(SIMULATION_CHECK_CELLS)" SCAN_KIT_CELLS=$(SIMULATION_CHECK_KIT_CELLS) \
  SCAN_PARTITION_DEF=$(BUILD)/shg_partition/final/shg_partition.def \
  SCAN_PARTITION_NETLIST=$(BUILD)/shg_partition/final/shg_partition.v \
  SCAN_TOP_NETLIST=$(or $(wildcard $(BUILD)/shg_top/final/shg_top.v),$(BUILD)/shg_top/route/shg_top.v) \
  SCAN_PARTITION_REPORT=$(BUILD)/shg_partition/place/chains.rpt SCAN_TOP_REPORT=$(BUILD)/shg_top/place/scan_chains.rpt \
  SCAN_THREADS=$(SIMULATION_CHECK_THREADS) SCAN_SEED=$(SIMULATION_CHECK_SEED) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)

check-scan-shift: $(SIMULATION_CHECK_CELLS)
	@$(SCAN_ENVIRONMENT) scripts/scan_shift/run.sh check

check-scan-shift-selftest: $(SIMULATION_CHECK_CELLS)
	@$(SCAN_ENVIRONMENT) scripts/scan_shift/run.sh selftest $(sort $(wildcard tests/cases/scan/*.case))

# four-state run of the RTL and of the synthesized netlists
XPROP_ENVIRONMENT = SIMULATE="$(SIMULATION_CHECK_RUN)" SIMULATE_TOP="$(SIMULATION_CHECK_TOP)" XPROP_BUILD=$(SIMULATION_CHECK_BUILD)/xprop \
  XPROP_CELLS="$(SIMULATION_CHECK_CELLS)" XPROP_RTL="$(RTL_COMMON) $(RTL_IHP)" \
  XPROP_NETLISTS="$(BUILD)/shg_top/synth/synth.v $(BUILD)/shg_partition/synth/synth.v" XPROP_SEED=$(SIMULATION_CHECK_SEED)

check-xprop: $(SIMULATION_CHECK_CELLS)
	@$(XPROP_ENVIRONMENT) scripts/xcheck/run.sh check

check-xprop-selftest: $(SIMULATION_CHECK_CELLS)
	@$(XPROP_ENVIRONMENT) scripts/xcheck/run.sh selftest $(sort $(wildcard tests/cases/xcheck/*.sed))
