# Release 1.2 hand-off views

# The views of release 1.2 go into a folder of their own with their own
# manifest. The partition's are release 1.1's, and the tops' view sessions
# take them too.
HANDOFF_ECO12 := $(BUILD)/handoff_1.2
HANDOFF_ECO12_MANIFEST_COPY := doc/handoff_manifest_1.2.tsv
HANDOFF_RELEASE_SAVED := $(HANDOFF)
HANDOFF_FILES_SAVED := $(HANDOFF_FILES)
HANDOFF_VIEWS_SAVED := $(HANDOFF_VIEWS)
TOP_FINAL_VIEWS_SAVED := $(TOP_FINAL_VIEWS)
HANDOFF := $(HANDOFF_ECO12)
HANDOFF_FILES :=
HANDOFF_VIEWS :=
TOP_FINAL_VIEWS := $(PORT_ECO_VIEW_DIR)

# partition views of release 1.1

$(eval $(call handoff_view,rpc_port,gds,rpc_port.gds,$(PORT_ECO_BUILD)/6_final.gds,$$$$FLOW_HOME/util/def2stream.py))
$(eval $(call handoff_view,rpc_port,lef,rpc_port.lef,$(PORT_ECO_BUILD)/views/rpc_port.lef,flow/rpc_port/views.tcl,$(PORT_ECO_BUILD)/views/rpc_port_tt.lib))
$(eval $(call handoff_view,rpc_port,liberty,rpc_port_ss.lib,$(PORT_ECO_BUILD)/views/rpc_port_ss.lib,flow/rpc_port/views.tcl))
$(eval $(call handoff_view,rpc_port,liberty,rpc_port_tt.lib,$(PORT_ECO_BUILD)/views/rpc_port_tt.lib,flow/rpc_port/views.tcl))
$(eval $(call handoff_view,rpc_port,liberty,rpc_port_ff.lib,$(PORT_ECO_BUILD)/views/rpc_port_ff.lib,flow/rpc_port/views.tcl))
$(eval $(call handoff_view,rpc_port,netlist,rpc_port.v,$(PORT_ECO_BUILD)/6_final.v,flow/rpc_port/eco.tcl,$(PORT_ECO_BUILD)/6_final.odb))
$(eval $(call handoff_view,rpc_port,spef,rpc_port_ss.spef,$(PORT_ECO_BUILD)/views/rpc_port_ss.spef,flow/rpc_port/eco.tcl,$(PORT_ECO_BUILD)/views/rpc_port_ss.lib))
$(eval $(call handoff_view,rpc_port,spef,rpc_port_tt.spef,$(PORT_ECO_BUILD)/views/rpc_port_tt.spef,flow/rpc_port/eco.tcl,$(PORT_ECO_BUILD)/views/rpc_port_tt.lib))
$(eval $(call handoff_view,rpc_port,spef,rpc_port_ff.spef,$(PORT_ECO_BUILD)/views/rpc_port_ff.spef,flow/rpc_port/eco.tcl,$(PORT_ECO_BUILD)/views/rpc_port_ff.lib))
$(eval $(call handoff_view,rpc_port,sdc,rpc_port_func.sdc,$(PORT_ECO_BUILD)/views/rpc_port.sdc,flow/rpc_port/eco.tcl,$(PORT_ECO_BUILD)/views/rpc_port_tt.lib))
$(eval $(call handoff_view,rpc_port,def,rpc_port.def,$(PORT_ECO_BUILD)/6_final.def,flow/rpc_port/eco.tcl,$(PORT_ECO_BUILD)/6_final.odb))

# both revisions of the top of release 1.2
$(TOP_A_ECO12_BUILD)/6_final.spef: $(TOP_A_ECO12_BUILD)/6_final.odb ;
$(TOP_B_ECO12_BUILD)/6_final.spef: $(TOP_B_ECO12_BUILD)/6_final.odb ;
$(eval $(call top_handoff,rpc_top,$(TOP_A_ECO12_BUILD)))
$(eval $(call top_handoff,rpc_top_b,$(TOP_B_ECO12_BUILD)))
$(TOP_A_ECO12_BUILD)/% $(TOP_B_ECO12_BUILD)/%: private TOP_FINAL_VIEWS := $(PORT_ECO_VIEW_DIR)

HANDOFF_ECO12_FILES := $(HANDOFF_FILES)
HANDOFF_ECO12_VIEWS := $(HANDOFF_VIEWS)
HANDOFF := $(HANDOFF_RELEASE_SAVED)
HANDOFF_FILES := $(HANDOFF_FILES_SAVED)
HANDOFF_VIEWS := $(HANDOFF_VIEWS_SAVED)
TOP_FINAL_VIEWS := $(TOP_FINAL_VIEWS_SAVED)

# every level's views of release 1.2 and their manifest, which names the
# commit that they were built from
.PHONY: handoff-eco12 handoff-eco12-manifest
handoff-eco12: $(HANDOFF_ECO12_FILES)
	python3 scripts/handoff_manifest.py $(HANDOFF_ECO12) $(foreach view,$(HANDOFF_ECO12_VIEWS),'$(view)') \
	  --release "1.2, built from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with changes')"

handoff-eco12-manifest: handoff-eco12
	cp $(HANDOFF_ECO12)/MANIFEST.tsv $(HANDOFF_ECO12_MANIFEST_COPY)
	@echo "handoff: $(HANDOFF_ECO12_MANIFEST_COPY) written"

