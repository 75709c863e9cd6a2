# rpc_port release 1.1 ECO stages

# Every stage reads release 1.0's final database and writes its own
# folder, so that no stage of release 1.0 runs again.
PORT_ECO_BUILD := $(BUILD)/rpc_port_eco
PORT_ECO_RTL := $(addprefix $(ECO_SRC)/,$(PORT_RTL))

.PHONY: synth-rpc_port_eco

# synthesis of the patched RTL, the netlist that equivalence proves the
# ECO against
synth-rpc_port_eco: $(PORT_ECO_BUILD)/1_synth.v

$(PORT_ECO_BUILD)/1_synth.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(PORT_ECO_RTL) flow/synth.tcl flow/lib/platform.tcl,PERIOD=$(PORT_PERIOD) KEEP=$(PORT_KEEP))

$(PORT_ECO_BUILD)/1_synth.v: $(PORT_ECO_BUILD)/1_synth.stamp
	@mkdir -p $(PORT_ECO_BUILD)/logs
	@echo "synth: rpc_port with the release 1.1 RTL"
	FLOW_TOP=rpc_port FLOW_RTL="$(PORT_ECO_RTL)" FLOW_KEEP="$(PORT_KEEP)" FLOW_PERIOD=$(PORT_PERIOD) FLOW_RESULTS=$(PORT_ECO_BUILD) \
	  $(YOSYS) -c flow/synth.tcl -l $(PORT_ECO_BUILD)/logs/1_synth.log

# netlist change, placement of the new cells, routing of the touched nets,
# fill, final database and parasitics, on release 1.0's final database
.PHONY: eco-rpc_port views-rpc_port_eco signoff-rpc_port_eco release-rpc_port_eco
PORT_ECO_ENV = FLOW_RESULTS=$(PORT_ECO_BUILD) FLOW_SDC=$(PORT_SDC) FLOW_ECO_START=$(PORT_BUILD)

eco-rpc_port: $(PORT_ECO_BUILD)/6_final.gds views-rpc_port_eco $(PORT_ECO_BUILD)/6_final.png $(PORT_ECO_BUILD)/eco_region.png

$(PORT_ECO_BUILD)/6_final.stamp: $(PORT_BUILD)/6_final.odb $(PORT_ECO_BUILD)/1_synth.v FORCE
	$(call stamp,$@,$(PORT_BUILD)/6_final.odb $(foreach corner,ss ff,$(PORT_BUILD)/6_final_$(corner).spef) $(PORT_SDC_FILES) flow/rpc_port/setup.tcl flow/rpc_port/eco.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl $(FLOW_LIB),)

$(PORT_ECO_BUILD)/6_final.odb: $(PORT_ECO_BUILD)/6_final.stamp
	@mkdir -p $(PORT_ECO_BUILD)/logs
	@echo "ECO: rpc_port"
	$(PORT_ECO_ENV) $(OPENROAD) flow/rpc_port/eco.tcl 2>&1 | tee $(PORT_ECO_BUILD)/logs/6_eco.log

$(PORT_ECO_BUILD)/6_final.def $(PORT_ECO_BUILD)/6_final.v: $(PORT_ECO_BUILD)/6_final.odb

# GDS of the ECO'd partition, streamed as release 1.0's
$(PORT_ECO_BUILD)/6_final.gds: $(PORT_ECO_BUILD)/6_final.odb
	@echo "stream: rpc_port release 1.1"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(PORT_ECO_BUILD)/klayout.lyt --lef-files $(PORT_IMAGE_LEFS) --reference-dir $(PORT_ECO_BUILD)
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=rpc_port -rd in_def=$(PORT_ECO_BUILD)/6_final.def \
	  -rd in_files="$(PORT_GDS_FILES)" -rd seal_file= -rd out_file=$(PORT_ECO_BUILD)/6_final_new.gds \
	  -rd tech_file=$(PORT_ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT_ECO_BUILD)/logs/6_stream.log
	@if grep -E "^Warning:.*(not found|[Uu]nknown)" $(PORT_ECO_BUILD)/logs/6_stream.log; then \
	  echo "stream: KLayout read the DEF without some of its LEF, see $(PORT_ECO_BUILD)/logs/6_stream.log"; exit 1; fi
	mv $(PORT_ECO_BUILD)/6_final_new.gds $@

# Liberty, abstract, netlist and parasitics of the ECO'd partition, one
# corner a session. The abstract must equal release 1.0's, so that neither
# revision of the top is placed or routed again.
PORT_ECO_VIEWS := $(foreach corner,ss ff tt,$(PORT_ECO_BUILD)/views/rpc_port_$(corner).lib)

views-rpc_port_eco: $(PORT_ECO_VIEWS) $(PORT_ECO_BUILD)/views/lef_unchanged

$(PORT_ECO_BUILD)/views.stamp: $(PORT_ECO_BUILD)/6_final.odb FORCE
	$(call stamp,$@,$< $(PORT_SDC_FILES) flow/rpc_port/setup.tcl flow/rpc_port/views.tcl $(FLOW_LIB),STAGE=6_final)

$(PORT_ECO_BUILD)/views/rpc_port_%.lib: $(PORT_ECO_BUILD)/views.stamp
	@mkdir -p $(@D)
	@echo "views: rpc_port release 1.1 $*"
	FLOW_RESULTS=$(PORT_ECO_BUILD) FLOW_SDC=$(PORT_SDC) FLOW_STAGE=6_final FLOW_CORNER=$* FLOW_VIEW_DIR=$(@D) \
	  $(OPENROAD) flow/rpc_port/views.tcl 2>&1 | tee $(PORT_ECO_BUILD)/logs/views_$*.log

$(PORT_ECO_BUILD)/views/rpc_port.lef: $(PORT_ECO_BUILD)/views/rpc_port_tt.lib

$(PORT_ECO_BUILD)/views/lef_unchanged: $(PORT_ECO_BUILD)/views/rpc_port.lef $(PORT_BUILD)/views/rpc_port.lef
	@cmp $^ || { echo "views: the ECO'd abstract differs from release 1.0's"; exit 1; }
	@echo "views: the ECO'd abstract equals release 1.0's"
	@touch $@

# layout pictures of the ECO'd partition and of the region of the change
$(PORT_ECO_BUILD)/6_final.png: $(PORT_ECO_BUILD)/6_final.odb flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(PORT_ECO_BUILD)/6_final.def $@ $(PORT_IMAGE_LEFS)

$(PORT_ECO_BUILD)/eco_region.png: $(PORT_ECO_BUILD)/6_final.odb flow/eco/region_image.py
	$(PYTHON_EXE) flow/eco/region_image.py $(PORT_ECO_BUILD)/6_final.def $@ 'u_eco_*' $(PORT_IMAGE_LEFS)

# sign-off of the ECO'd partition
signoff-rpc_port_eco: eco-rpc_port
	signoff run signoff/rpc_port_eco.toml -j 6 --out $(BUILD)/signoff/rpc_port_eco

release-rpc_port_eco: eco-rpc_port
	signoff run signoff/rpc_port_eco.toml --release -j 6 --out $(BUILD)/signoff/rpc_port_eco_release
