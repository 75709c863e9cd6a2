# rpc_top release 1.1 stages, for both revisions

# The top's logic does not change. Each revision's final database of
# release 1.0 is timed on the ECO'd partition's views and streamed again
# with the ECO'd partition's GDS, in a folder of its own.
PORT_ECO_VIEW_DIR := $(PORT_ECO_BUILD)/views
PORT_ECO_PARTITION_VIEWS := $(PORT_ECO_VIEW_DIR)/rpc_port.lef $(foreach corner,ss ff,$(PORT_ECO_VIEW_DIR)/rpc_port_$(corner).lib) \
  $(PORT_ECO_VIEW_DIR)/lef_unchanged

# $(call top_eco,REVISION)
define top_eco
.PHONY: eco-$(1) signoff-$(1)_eco release-$(1)_eco
eco-$(1): $(BUILD)/$(1)_eco/6_final.gds $(BUILD)/$(1)_eco/6_final.png

$(BUILD)/$(1)_eco/6_final.stamp: $(BUILD)/$(1)/6_final.odb $(PORT_ECO_PARTITION_VIEWS) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)/6_final.odb $(PORT_ECO_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/eco_partition.tcl $(TOP_BACKEND) $(FLOW_LIB),)

$(BUILD)/$(1)_eco/6_final.odb: $(BUILD)/$(1)_eco/6_final.stamp
	@mkdir -p $(BUILD)/$(1)_eco/logs
	@echo "ECO: $(1) on the release 1.1 partition"
	FLOW_RESULTS=$(BUILD)/$(1)_eco FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(PORT_ECO_VIEW_DIR) FLOW_ECO_START=$(BUILD)/$(1) \
	  $(OPENROAD) flow/rpc_top/eco_partition.tcl 2>&1 | tee $(BUILD)/$(1)_eco/logs/6_final.log

$(BUILD)/$(1)_eco/6_final.def $(BUILD)/$(1)_eco/6_final.v: $(BUILD)/$(1)_eco/6_final.odb

$(BUILD)/$(1)_eco/6_final_gds.stamp: $(BUILD)/$(1)_eco/6_final.def $(PORT_ECO_BUILD)/6_final.gds FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco/6_final.def $(PORT_ECO_BUILD)/6_final.gds $(PORT_ECO_VIEW_DIR)/rpc_port.lef flow/rpc_top/stream.py,)

$(BUILD)/$(1)_eco/6_final.gds: $(BUILD)/$(1)_eco/6_final_gds.stamp
	@echo "stream: $(1) with the release 1.1 partition"
	klayout -zz -r flow/rpc_top/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(PORT_IMAGE_LEFS) $(PORT_ECO_VIEW_DIR)/rpc_port.lef" -rd in_def=$(BUILD)/$(1)_eco/6_final.def -rd design=rpc_top \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(PORT_ECO_BUILD)/6_final.gds" -rd allow_empty='fake.*' \
	  -rd out_file=$$@ 2>&1 | tee $(BUILD)/$(1)_eco/logs/6_final_gds.log

$(BUILD)/$(1)_eco/6_final.png: $(BUILD)/$(1)_eco/6_final.def flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/$(1)_eco/6_final.def $$@ $(PORT_IMAGE_LEFS) $(abspath $(PORT_ECO_VIEW_DIR)/rpc_port.lef)

signoff-$(1)_eco: eco-$(1)
	signoff run signoff/$(1)_eco.toml -j 6 --out $(BUILD)/signoff/$(1)_eco

release-$(1)_eco: eco-$(1)
	signoff run signoff/$(1)_eco.toml --release -j 6 --out $(BUILD)/signoff/$(1)_eco_release
endef

$(eval $(call top_eco,rpc_top))
$(eval $(call top_eco,rpc_top_b))
