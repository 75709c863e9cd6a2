# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_MANIFEST_COPY ?= doc/handoff_manifest.tsv
TOP_B_BUILD ?= $(BUILD)/rpc_top_b
TOP_MODE_SDC_func := flow/constraints/rpc_top.sdc
TOP_MODE_SDC_shift := flow/constraints/rpc_top_shift.sdc
HANDOFF_FILES :=
HANDOFF_VIEWS :=

# Copy one view into its level's folder and list it for the manifest.
# A view that its stage writes beside its target (a DEF beside the
# database) names that target as well, because make takes a file from a
# rule without a recipe as unchanged and would keep an old copy.
# $(call handoff_view,LEVEL,KIND,FILE,SOURCE,GENERATOR,STAGE_TARGET)
define handoff_view
$(HANDOFF)/$1/$3: $4 $6
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$1/$3
HANDOFF_VIEWS += $1:$2:$3:$5
endef

# views stage of a top level, from its final database
# Each corner's Liberty and each mode's SDC gets a session of its own, and
# the typical corner's session also writes the abstract.
# $(call top_handoff_views,BUILD_DIR)
define top_handoff_views
$1/handoff_views.stamp: $1/6_final.odb $1/6_final.spef $$(TOP_FINAL_PARTITION_VIEWS) $$(TOP_FINAL_VIEWS)/rpc_port_tt.lib FORCE
	$$(call stamp,$$@,$1/6_final.odb $1/6_final.spef $$(TOP_FINAL_PARTITION_VIEWS) $$(TOP_FINAL_VIEWS)/rpc_port_tt.lib $$(TOP_MODE_SDC_func) $$(TOP_MODE_SDC_shift) flow/constraints/rpc_top_budgets.sdc flow/constraints/rpc_environment.sdc $$(TOP_SETUP) flow/rpc_top/handoff_views.tcl $$(FLOW_LIB),)

$1/views/rpc_top_%.lib: $1/handoff_views.stamp
	@mkdir -p $$(@D) $1/logs
	@echo "handoff views: $1 $$*"
	FLOW_RESULTS=$1 FLOW_VIEWS=$$(TOP_FINAL_VIEWS) FLOW_SDC=$$(TOP_MODE_SDC_func) FLOW_CORNER=$$* FLOW_VIEW_DIR=$$(@D) \
	  $$(OPENROAD) flow/rpc_top/handoff_views.tcl 2>&1 | tee $1/logs/handoff_views_$$*.log

$1/views/rpc_top_%.sdc: $1/handoff_views.stamp
	@mkdir -p $$(@D) $1/logs
	@echo "handoff views: $1 $$* mode"
	FLOW_RESULTS=$1 FLOW_VIEWS=$$(TOP_FINAL_VIEWS) FLOW_SDC=$$(TOP_MODE_SDC_$$*) FLOW_CORNER=ss FLOW_MODE=$$* FLOW_VIEW_DIR=$$(@D) \
	  $$(OPENROAD) flow/rpc_top/handoff_views.tcl 2>&1 | tee $1/logs/handoff_views_$$*.log

$1/views/rpc_top.lef: $1/views/rpc_top_tt.lib ;
$1/views/rpc_top_ss.spef $1/views/rpc_top_tt.spef $1/views/rpc_top_ff.spef: $1/views/rpc_top_%.spef: $1/views/rpc_top_%.lib ;
endef

# views of a top level
# The top is extracted once, so its three SPEF views are copies of one file.
# $(call top_handoff,LEVEL,BUILD_DIR)
define top_handoff
$(call top_handoff_views,$2)
$(call handoff_view,$1,gds,rpc_top.gds,$2/6_final.gds,flow/rpc_top/stream.py)
$(call handoff_view,$1,lef,rpc_top.lef,$2/views/rpc_top.lef,flow/rpc_top/handoff_views.tcl,$2/views/rpc_top_tt.lib)
$(call handoff_view,$1,liberty,rpc_top_ss.lib,$2/views/rpc_top_ss.lib,flow/rpc_top/handoff_views.tcl)
$(call handoff_view,$1,liberty,rpc_top_tt.lib,$2/views/rpc_top_tt.lib,flow/rpc_top/handoff_views.tcl)
$(call handoff_view,$1,liberty,rpc_top_ff.lib,$2/views/rpc_top_ff.lib,flow/rpc_top/handoff_views.tcl)
$(call handoff_view,$1,netlist,rpc_top.v,$2/6_final.v,flow/rpc_top/final.tcl,$2/6_final.odb)
$(call handoff_view,$1,spef,rpc_top_ss.spef,$2/views/rpc_top_ss.spef,flow/rpc_top/final.tcl,$2/views/rpc_top_ss.lib)
$(call handoff_view,$1,spef,rpc_top_tt.spef,$2/views/rpc_top_tt.spef,flow/rpc_top/final.tcl,$2/views/rpc_top_tt.lib)
$(call handoff_view,$1,spef,rpc_top_ff.spef,$2/views/rpc_top_ff.spef,flow/rpc_top/final.tcl,$2/views/rpc_top_ff.lib)
$(call handoff_view,$1,sdc,rpc_top_func.sdc,$2/views/rpc_top_func.sdc,flow/rpc_top/handoff_views.tcl)
$(call handoff_view,$1,sdc,rpc_top_shift.sdc,$2/views/rpc_top_shift.sdc,flow/rpc_top/handoff_views.tcl)
$(call handoff_view,$1,def,rpc_top.def,$2/6_final.def,flow/rpc_top/final.tcl,$2/6_final.odb)
endef

# partition views
# The partition's views stage writes the SDC of its functional mode only,
# so the partition hands off no SDC of the shift mode.
$(PORT_BUILD)/views/rpc_port.sdc: $(PORT_BUILD)/views/rpc_port_tt.lib ;
$(foreach corner,ss tt ff,$(PORT_BUILD)/views/rpc_port_$(corner).spef): $(PORT_BUILD)/views/rpc_port_%.spef: $(PORT_BUILD)/views/rpc_port_%.lib ;

$(eval $(call handoff_view,rpc_port,gds,rpc_port.gds,$(PORT_BUILD)/6_final.gds,$$$$FLOW_HOME/util/def2stream.py))
$(eval $(call handoff_view,rpc_port,lef,rpc_port.lef,$(PORT_BUILD)/views/rpc_port.lef,flow/rpc_port/views.tcl,$(PORT_BUILD)/views/rpc_port_tt.lib))
$(eval $(call handoff_view,rpc_port,liberty,rpc_port_ss.lib,$(PORT_BUILD)/views/rpc_port_ss.lib,flow/rpc_port/views.tcl))
$(eval $(call handoff_view,rpc_port,liberty,rpc_port_tt.lib,$(PORT_BUILD)/views/rpc_port_tt.lib,flow/rpc_port/views.tcl))
$(eval $(call handoff_view,rpc_port,liberty,rpc_port_ff.lib,$(PORT_BUILD)/views/rpc_port_ff.lib,flow/rpc_port/views.tcl))
$(eval $(call handoff_view,rpc_port,netlist,rpc_port.v,$(PORT_BUILD)/6_final.v,flow/rpc_port/finish.tcl,$(PORT_BUILD)/6_final.odb))
$(eval $(call handoff_view,rpc_port,spef,rpc_port_ss.spef,$(PORT_BUILD)/views/rpc_port_ss.spef,flow/rpc_port/finish.tcl,$(PORT_BUILD)/views/rpc_port_ss.lib))
$(eval $(call handoff_view,rpc_port,spef,rpc_port_tt.spef,$(PORT_BUILD)/views/rpc_port_tt.spef,flow/rpc_port/finish.tcl,$(PORT_BUILD)/views/rpc_port_tt.lib))
$(eval $(call handoff_view,rpc_port,spef,rpc_port_ff.spef,$(PORT_BUILD)/views/rpc_port_ff.spef,flow/rpc_port/finish.tcl,$(PORT_BUILD)/views/rpc_port_ff.lib))
$(eval $(call handoff_view,rpc_port,sdc,rpc_port_func.sdc,$(PORT_BUILD)/views/rpc_port.sdc,flow/rpc_port/finish.tcl,$(PORT_BUILD)/views/rpc_port_tt.lib))
$(eval $(call handoff_view,rpc_port,def,rpc_port.def,$(PORT_BUILD)/6_final.def,flow/rpc_port/finish.tcl,$(PORT_BUILD)/6_final.odb))

# revision A of the top
$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;
$(eval $(call top_handoff,rpc_top,$(TOP_BUILD)))

# Revision B of the top, once its final database is there. It has no
# rules of its own here, so its final files are taken as they stand.
# Revision B's own layout run sets TOP_BUILD to its folder, and the rules
# of revision A's views then already cover it.
HANDOFF_REVISION_B := $(wildcard $(TOP_B_BUILD)/6_final.odb)
ifneq ($(HANDOFF_REVISION_B),)
ifneq ($(abspath $(TOP_B_BUILD)),$(abspath $(TOP_BUILD)))
$(eval $(call top_handoff,rpc_top_b,$(TOP_B_BUILD)))
endif
endif

.PHONY: handoff handoff-manifest handoff-views-rpc_top
handoff-views-rpc_top: $(TOP_BUILD)/views/rpc_top.lef $(TOP_BUILD)/views/rpc_top_ss.lib \
  $(TOP_BUILD)/views/rpc_top_ff.lib $(TOP_BUILD)/views/rpc_top_func.sdc $(TOP_BUILD)/views/rpc_top_shift.sdc

# every level's views and the manifest of them
handoff: $(HANDOFF_FILES)
ifeq ($(HANDOFF_REVISION_B),)
	@echo "handoff: revision B is not built ($(TOP_B_BUILD)/6_final.odb is missing), so rpc_top_b is skipped"
	rm -rf $(HANDOFF)/rpc_top_b
endif
	python3 scripts/handoff_manifest.py $(HANDOFF) $(foreach view,$(HANDOFF_VIEWS),'$(view)')

# committed copy of the manifest
handoff-manifest: handoff
	cp $(HANDOFF)/MANIFEST.tsv $(HANDOFF_MANIFEST_COPY)
	@echo "handoff: $(HANDOFF_MANIFEST_COPY) written"

# pin table of the integration notes, from the final DEF of each revision
# that has one
.PHONY: doc-pins
doc-pins: $(TOP_BUILD)/6_final.def
	$(PYTHON_EXE) scripts/pin_table.py doc/pins.rst "Revision A=$(TOP_BUILD)/6_final.def" \
	  $(if $(wildcard $(TOP_B_BUILD)/6_final.def),"Revision B=$(TOP_B_BUILD)/6_final.def")
