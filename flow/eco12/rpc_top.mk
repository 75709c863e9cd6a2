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

# the patched synthesis as a netlist dump, linked on the release 1.1
# partition's abstract
ECO12_DUMP_LEFS := $(PORT_ECO_VIEW_DIR)/rpc_port.lef
ECO12_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))

$(TOP_ECO12_BUILD)/1_synth.tsv: $(TOP_ECO12_BUILD)/1_synth.v $(ECO12_DUMP_LEFS) flow/eco12/dump_netlist.tcl
	FLOW_DUMP_VERILOG=$< FLOW_DUMP_TOP=rpc_top FLOW_DUMP_LEFS="$(ECO12_DUMP_LEFS)" FLOW_DUMP_OUT=$@.new \
	  $(OPENROAD) flow/eco12/dump_netlist.tcl > $(TOP_ECO12_BUILD)/logs/1_synth_dump.log 2>&1
	mv $@.new $@

# netlist edits of each revision, from its release 1.1 final database
# $(call top_eco12_edits,REVISION)
define top_eco12_edits
$(BUILD)/$(1)_eco12/release_1.1.tsv: $(BUILD)/$(1)_eco/6_final.odb flow/eco12/dump_netlist.tcl
	@mkdir -p $(BUILD)/$(1)_eco12/logs
	FLOW_DUMP_DB=$$< FLOW_DUMP_OUT=$$@.new $(OPENROAD) flow/eco12/dump_netlist.tcl > $(BUILD)/$(1)_eco12/logs/dump.log 2>&1
	mv $$@.new $$@

$(BUILD)/$(1)_eco12/eco_edits.tcl: $(BUILD)/$(1)_eco12/release_1.1.tsv $(TOP_ECO12_BUILD)/1_synth.tsv scripts/eco12_edits.py \
  flow/synth.tcl $(FLOW_LIB)
	@echo "eco12: netlist edits of $(1)"
	python3 scripts/eco12_edits.py --dump $$< --liberty $(ECO12_LIBERTY) --out $$@.new --work $(BUILD)/$(1)_eco12/glue \
	  --check $(TOP_ECO12_BUILD)/1_synth.tsv 2>&1 | tee $(BUILD)/$(1)_eco12/logs/eco_edits.log
	mv $$@.new $$@
endef


$(eval $(call top_eco12_edits,rpc_top))
$(eval $(call top_eco12_edits,rpc_top_b))
