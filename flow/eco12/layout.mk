# rpc_top release 1.2 layout, for both revisions

# Each revision starts from its release 1.1 final database and parasitics,
# takes the netlist edits of $(BUILD)/REV_eco12/eco_edits.tcl, and writes a
# folder of its own. The partition stays release 1.1's.
TOP_ECO12_SCRIPTS = flow/rpc_top/eco12_lib.tcl flow/lib/eco_place.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl
# names of the new cells, for the picture of the region of the change
ECO12_CELL_PATTERN ?= eco12_*

# $(call top_eco12,REVISION)
define top_eco12
.PHONY: eco12-$(1) signoff-$(1)_eco12 release-$(1)_eco12
eco12-$(1): $(BUILD)/$(1)_eco12/6_final.gds $(BUILD)/$(1)_eco12/6_final.png $(BUILD)/$(1)_eco12/eco_region.png

# first stage: the edits placed, with global routing for the touched nets
$(BUILD)/$(1)_eco12/5_eco12_placed.stamp: $(BUILD)/$(1)_eco/6_final.odb $(BUILD)/$(1)_eco12/eco_edits.tcl $(PORT_ECO_PARTITION_VIEWS) FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco/6_final.odb $(BUILD)/$(1)_eco/6_final.spef $(BUILD)/$(1)_eco12/eco_edits.tcl \
	  $(PORT_ECO_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/eco12_place.tcl $(TOP_ECO12_SCRIPTS) \
	  $(TOP_BACKEND) $(FLOW_LIB),)

$(BUILD)/$(1)_eco12/5_eco12_placed.odb: $(BUILD)/$(1)_eco12/5_eco12_placed.stamp
	@mkdir -p $(BUILD)/$(1)_eco12/logs
	@echo "ECO: $(1) release 1.2, placement"
	FLOW_RESULTS=$(BUILD)/$(1)_eco12 FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(PORT_ECO_VIEW_DIR) FLOW_ECO_START=$(BUILD)/$(1)_eco \
	  FLOW_ECO_EDITS=$(BUILD)/$(1)_eco12/eco_edits.tcl \
	  $(OPENROAD) flow/rpc_top/eco12_place.tcl 2>&1 | tee $(BUILD)/$(1)_eco12/logs/5_eco12_placed.log

$(BUILD)/$(1)_eco12/5_eco12_placed.tcl: $(BUILD)/$(1)_eco12/5_eco12_placed.odb

# second stage: the touched nets routed, every other wire held
$(BUILD)/$(1)_eco12/5_eco12.stamp: $(BUILD)/$(1)_eco12/5_eco12_placed.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco12/5_eco12_placed.odb $(BUILD)/$(1)_eco12/5_eco12_placed.tcl \
	  $(PORT_ECO_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/eco12_route.tcl $(TOP_ECO12_SCRIPTS) \
	  $(TOP_BACKEND) $(FLOW_LIB),)

$(BUILD)/$(1)_eco12/5_eco12.odb: $(BUILD)/$(1)_eco12/5_eco12.stamp
	@mkdir -p $(BUILD)/$(1)_eco12/logs
	@echo "ECO: $(1) release 1.2, routing"
	rm -f $(BUILD)/$(1)_eco12/route_done; pass=0; \
	while [ ! -f $(BUILD)/$(1)_eco12/route_done ]; do \
	  FLOW_RESULTS=$(BUILD)/$(1)_eco12 FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(PORT_ECO_VIEW_DIR) FLOW_ECO_PASS=$$$$pass \
	    $(OPENROAD) flow/rpc_top/eco12_route.tcl 2>&1 | tee $(BUILD)/$(1)_eco12/logs/5_eco12_$$$$pass.log; \
	  pass=$$$$((pass + 1)); \
	  if [ $$$$pass -gt 4 ]; then echo "eco12: no routing pass wrote route_done"; exit 1; fi; \
	done

$(BUILD)/$(1)_eco12/5_eco12.tcl: $(BUILD)/$(1)_eco12/5_eco12.odb

# third stage: extraction, timing and repair, a session a round: at most
# five repairs, three marker passes, the rounds that mend the blind spots
# and check the change, and the final timing
$(BUILD)/$(1)_eco12/6_final.stamp: $(BUILD)/$(1)_eco12/5_eco12.odb FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco12/5_eco12.odb $(BUILD)/$(1)_eco12/5_eco12.tcl \
	  $(BUILD)/$(1)_eco12/release_1.1.tsv $(PORT_ECO_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) \
	  flow/rpc_top/eco12.tcl flow/rpc_top/eco12_blind.tcl $(TOP_ECO12_SCRIPTS) \
	  $(TOP_BACKEND) $(FLOW_LIB),)

$(BUILD)/$(1)_eco12/6_final.odb: $(BUILD)/$(1)_eco12/6_final.stamp
	@mkdir -p $(BUILD)/$(1)_eco12/logs
	@echo "ECO: $(1) release 1.2, timing and repair"
	rm -f $(BUILD)/$(1)_eco12/repair_done; round=0; \
	while [ ! -f $(BUILD)/$(1)_eco12/repair_done ]; do \
	  FLOW_RESULTS=$(BUILD)/$(1)_eco12 FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(PORT_ECO_VIEW_DIR) FLOW_ECO_START=$(BUILD)/$(1)_eco \
	    FLOW_ECO_ROUND=$$$$round $(OPENROAD) flow/rpc_top/eco12.tcl 2>&1 | tee $(BUILD)/$(1)_eco12/logs/6_final_$$$$round.log; \
	  round=$$$$((round + 1)); \
	  if [ $$$$round -gt 12 ]; then echo "eco12: no repair round wrote repair_done"; exit 1; fi; \
	done

$(BUILD)/$(1)_eco12/6_final.def $(BUILD)/$(1)_eco12/6_final.v $(BUILD)/$(1)_eco12/6_final.spef: $(BUILD)/$(1)_eco12/6_final.odb

$(BUILD)/$(1)_eco12/6_final_gds.stamp: $(BUILD)/$(1)_eco12/6_final.def $(PORT_ECO_BUILD)/6_final.gds FORCE
	$$(call stamp,$$@,$(BUILD)/$(1)_eco12/6_final.def $(PORT_ECO_BUILD)/6_final.gds $(PORT_ECO_VIEW_DIR)/rpc_port.lef flow/rpc_top/stream.py,)

$(BUILD)/$(1)_eco12/6_final.gds: $(BUILD)/$(1)_eco12/6_final_gds.stamp
	@echo "stream: $(1) release 1.2"
	klayout -zz -r flow/rpc_top/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(PORT_IMAGE_LEFS) $(PORT_ECO_VIEW_DIR)/rpc_port.lef" -rd in_def=$(BUILD)/$(1)_eco12/6_final.def -rd design=rpc_top \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(PORT_ECO_BUILD)/6_final.gds" -rd allow_empty='fake.*' \
	  -rd out_file=$$@ 2>&1 | tee $(BUILD)/$(1)_eco12/logs/6_final_gds.log

$(BUILD)/$(1)_eco12/6_final.png: $(BUILD)/$(1)_eco12/6_final.def flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/$(1)_eco12/6_final.def $$@ $(PORT_IMAGE_LEFS) $(abspath $(PORT_ECO_VIEW_DIR)/rpc_port.lef)

$(BUILD)/$(1)_eco12/eco_region.png: $(BUILD)/$(1)_eco12/6_final.def flow/eco/region_image.py
	$(PYTHON_EXE) flow/eco/region_image.py $(BUILD)/$(1)_eco12/6_final.def $$@ '$(ECO12_CELL_PATTERN)' \
	  $(PORT_IMAGE_LEFS) $(abspath $(PORT_ECO_VIEW_DIR)/rpc_port.lef)

signoff-$(1)_eco12: eco12-$(1)
	signoff run signoff/$(1)_eco12.toml -j 6 --out $(BUILD)/signoff/$(1)_eco12

release-$(1)_eco12: eco12-$(1)
	signoff run signoff/$(1)_eco12.toml --release -j 6 --out $(BUILD)/signoff/$(1)_eco12_release
endef

$(eval $(call top_eco12,rpc_top))
$(eval $(call top_eco12,rpc_top_b))
