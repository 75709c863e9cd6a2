# rpc_top release 1.2 stages, for both revisions

TOP_ECO12_BUILD := $(BUILD)/rpc_top_eco12
TOP_ECO12_RTL := $(addprefix $(ECO12_SRC)/,$(TOP_RTL))
# the partition's release 1.1 views, as the tops of release 1.1 have them
TOP_ECO12_VIEWS ?= $(PORT_ECO_VIEW_DIR)

.PHONY: synth-rpc_top_eco12

# synthesis of the patched RTL, the netlist that the ECO copies from and
# that equivalence proves both revisions against
synth-rpc_top_eco12: $(TOP_ECO12_BUILD)/1_synth.v

$(TOP_ECO12_BUILD)/1_synth.stamp: $(ECO12_SRC)/applied FORCE
	$(call stamp,$@,$(TOP_ECO12_RTL) $(TOP_ECO12_VIEWS)/rpc_port_ss.lib $(TOP_SYNTH) $(FLOW_LIB),PERIOD=$(TOP_PERIOD))

$(TOP_ECO12_BUILD)/1_synth.v: $(TOP_ECO12_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_ECO12_BUILD)/logs
	@echo "synth: rpc_top with the release 1.2 RTL"
	FLOW_TOP=rpc_top FLOW_RTL="$(TOP_ECO12_RTL)" FLOW_PERIOD=$(TOP_PERIOD) FLOW_RESULTS=$(TOP_ECO12_BUILD) \
	  FLOW_BLACKBOX_LIBERTY="$(TOP_ECO12_VIEWS)/rpc_port_ss.lib" \
	  $(YOSYS) -c $(TOP_SYNTH) -l $(TOP_ECO12_BUILD)/logs/1_synth.log
