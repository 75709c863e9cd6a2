# rpc_top stages

TOP_BUILD ?= $(BUILD)/rpc_top
TOP_SDC ?= flow/constraints/rpc_top.sdc
TOP_PERIOD := 943
# The top is placed and routed on the routed partition's final views. On
# the global-route views the partition's clock came 40 ps later than on
# the routed block's, and a top balanced to them misses hold.
TOP_VIEWS ?= $(PORT_BUILD)/views
TOP_FINAL_VIEWS ?= $(PORT_BUILD)/views
TOP_SYNTH ?= flow/synth.tcl
TOP_RTL := rtl/rpc_pkg.sv rtl/rpc_sram_256x64.sv rtl/rpc_sram_64x64_2p.sv \
  rtl/rpc_clock_gate.sv rtl/rpc_htx_pipe.sv rtl/rpc_mc_queue.sv \
  rtl/rpc_mc_arbiter.sv rtl/rpc_mc_bank.sv rtl/rpc_mc_bitmap.sv \
  rtl/rpc_policy.sv rtl/rpc_pool_config.sv rtl/rpc_axil.sv \
  rtl/rpc_reg_bridge.sv rtl/rpc_top.sv
TOP_SDC_FILES = $(TOP_SDC) flow/constraints/rpc_top_shift.sdc flow/constraints/rpc_top_budgets.sdc flow/constraints/rpc_environment.sdc
TOP_PARTITION_VIEWS = $(TOP_VIEWS)/rpc_port.lef $(foreach corner,ss ff,$(TOP_VIEWS)/rpc_port_$(corner).lib)
TOP_SETUP = flow/rpc_top/setup.tcl flow/rpc_top/views.tcl
# An empty die width keeps revision A's outline.
TOP_DIE_WIDTH ?=
# Revision B places its pins as revision A's final DEF has them.
TOP_PIN_REFERENCE ?=
# Revision B stitches its chains in the order of revision A's.
TOP_SCAN_REFERENCE ?=
TOP_ENV = FLOW_RESULTS=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(TOP_VIEWS) FLOW_DIE_WIDTH=$(TOP_DIE_WIDTH) \
  FLOW_PIN_REFERENCE=$(TOP_PIN_REFERENCE) FLOW_SCAN_REFERENCE=$(TOP_SCAN_REFERENCE)

.PHONY: synth-rpc_top floorplan-rpc_top place-rpc_top
synth-rpc_top: $(TOP_BUILD)/1_synth.v
floorplan-rpc_top: $(TOP_BUILD)/2_floorplan.odb
place-rpc_top: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png

# synthesis, with the partition as its hardened block
$(TOP_BUILD)/1_synth.stamp: $(TOP_VIEWS)/rpc_port_ss.lib FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_VIEWS)/rpc_port_ss.lib $(TOP_SYNTH) $(FLOW_LIB),PERIOD=$(TOP_PERIOD))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	@echo "synth: rpc_top"
	FLOW_TOP=rpc_top FLOW_RTL="$(TOP_RTL)" FLOW_PERIOD=$(TOP_PERIOD) FLOW_RESULTS=$(TOP_BUILD) \
	  FLOW_BLACKBOX_LIBERTY="$(TOP_VIEWS)/rpc_port_ss.lib" \
	  $(YOSYS) -c $(TOP_SYNTH) -l $(TOP_BUILD)/logs/1_synth.log

# floorplan, pins, taps and power grid
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_PARTITION_VIEWS) $(TOP_PIN_REFERENCE) FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/floorplan.tcl flow/rpc_top/pins.tcl flow/rpc_top/pdn.tcl $(FLOW_LIB) $(TOP_PIN_REFERENCE),DIE_WIDTH=$(TOP_DIE_WIDTH))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	@echo "floorplan: rpc_top"
	$(TOP_ENV) $(OPENROAD) flow/rpc_top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/logs/2_floorplan.log

# scan swap, global placement and chain stitching
$(TOP_BUILD)/3_1_global.stamp: $(TOP_BUILD)/2_floorplan.odb $(TOP_SCAN_REFERENCE) FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/global_place.tcl flow/rpc_top/scan.tcl flow/scan/scan.tcl $(TOP_SCAN_REFERENCE) $(FLOW_LIB),)

$(TOP_BUILD)/3_1_global.odb: $(TOP_BUILD)/3_1_global.stamp
	@echo "global placement: rpc_top"
	$(TOP_ENV) $(OPENROAD) flow/rpc_top/global_place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_1_global.log

# the chain order, written beside the database
$(TOP_BUILD)/3_1_global_chains.txt: $(TOP_BUILD)/3_1_global.odb ;

# port buffers, repair and legalization, then the mirroring ties set as
# release 1.0 has them, in a session of their own (flow/rpc_top/mirror_ties.tcl)
$(TOP_BUILD)/3_place.stamp: $(TOP_BUILD)/3_1_global.odb FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/place.tcl flow/rpc_top/fanout.tcl flow/rpc_top/mirror_ties.tcl $(FLOW_LIB),)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	@echo "placement: rpc_top"
	$(TOP_ENV) $(OPENROAD) flow/rpc_top/place.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place.log
	$(TOP_ENV) $(OPENROAD) flow/rpc_top/mirror_ties.tcl 2>&1 | tee $(TOP_BUILD)/logs/3_place_mirror_ties.log

# layout picture of the placed top
$(TOP_BUILD)/3_place.png: $(TOP_BUILD)/3_place.odb flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(TOP_BUILD)/3_place.def $@ $(PORT_IMAGE_LEFS) $(abspath $(TOP_VIEWS)/rpc_port.lef)

# floorplan and scan targets of the placed top
.PHONY: check-floorplan-rpc_top
check-floorplan-rpc_top: $(TOP_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py rpc_top --database $<

# clock trees, repair and legalization
TOP_BACKEND = flow/rpc_top/backend.tcl flow/rpc_top/clocks.tcl flow/rpc_top/reports.tcl flow/lib/clock_gates.tcl

.PHONY: cts-rpc_top
cts-rpc_top: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.stamp: $(TOP_BUILD)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/cts.tcl $(TOP_BACKEND) $(FLOW_LIB),)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.stamp
	@echo "clock trees: rpc_top"
	$(TOP_ENV) $(OPENROAD) flow/rpc_top/cts.tcl 2>&1 | tee $(TOP_BUILD)/logs/4_cts.log

# global route, repair and legalization
.PHONY: route-rpc_top final-rpc_top signoff-rpc_top
route-rpc_top: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_1_grt.stamp: $(TOP_BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/global_route.tcl $(TOP_BACKEND) $(FLOW_LIB),)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/5_1_grt.stamp
	@echo "global route: rpc_top"
	$(TOP_ENV) $(OPENROAD) flow/rpc_top/global_route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_1_grt.log

# detailed route and fill
# The top's detailed route runs on its own, on fourteen threads.
TOP_ROUTE_THREADS := 14

$(TOP_BUILD)/5_route.stamp: $(TOP_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$@,$< $(TOP_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/route.tcl $(TOP_BACKEND) $(FLOW_LIB),)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.stamp
	@echo "detailed route: rpc_top"
	$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) $(OPENROAD) flow/rpc_top/route.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_route.log

# ECO on the final partition views: markers, then timing
TOP_FINAL_PARTITION_VIEWS = $(TOP_FINAL_VIEWS)/rpc_port.lef $(foreach corner,ss ff,$(TOP_FINAL_VIEWS)/rpc_port_$(corner).lib)
TOP_FINAL_ENV = FLOW_RESULTS=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(TOP_FINAL_VIEWS) FLOW_DIE_WIDTH=$(TOP_DIE_WIDTH)

$(TOP_BUILD)/5_2_eco.stamp: $(TOP_BUILD)/5_route.odb $(TOP_FINAL_PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(TOP_FINAL_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/eco.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl $(TOP_BACKEND) $(FLOW_LIB),)

# The top is laid out on the global-route abstract, so the final one must
# be the same, pins and obstructions alike, or the GDS merge can short.
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_2_eco.stamp
	@echo "ECO: rpc_top"
	@cmp $(TOP_VIEWS)/rpc_port.lef $(TOP_FINAL_VIEWS)/rpc_port.lef || \
	  { echo "ECO: $(TOP_FINAL_VIEWS)/rpc_port.lef differs from the abstract the top was laid out on"; exit 1; }
	$(TOP_FINAL_ENV) $(OPENROAD) flow/rpc_top/eco.tcl 2>&1 | tee $(TOP_BUILD)/logs/5_2_eco.log

# final database, DEF, netlist and timing
final-rpc_top: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.png

$(TOP_BUILD)/6_final.stamp: $(TOP_BUILD)/5_2_eco.odb FORCE
	$(call stamp,$@,$< $(TOP_FINAL_PARTITION_VIEWS) $(TOP_SDC_FILES) $(TOP_SETUP) flow/rpc_top/final.tcl $(TOP_BACKEND) $(FLOW_LIB),)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.stamp
	@echo "final: rpc_top"
	$(TOP_FINAL_ENV) $(OPENROAD) flow/rpc_top/final.tcl 2>&1 | tee $(TOP_BUILD)/logs/6_final.log

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# GDS of the top, with the partitions' own GDS and the platform's cells
TOP_BLOCK_GDS ?= $(PORT_BUILD)/6_final.gds
TOP_CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_STREAM_LEFS = $(PORT_IMAGE_LEFS) $(TOP_FINAL_VIEWS)/rpc_port.lef

$(TOP_BUILD)/6_final_gds.stamp: $(TOP_BUILD)/6_final.def $(TOP_BLOCK_GDS) FORCE
	$(call stamp,$@,$(TOP_BUILD)/6_final.def $(TOP_BLOCK_GDS) $(TOP_FINAL_VIEWS)/rpc_port.lef flow/rpc_top/stream.py,)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.stamp
	@echo "stream: rpc_top"
	klayout -zz -r flow/rpc_top/stream.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_STREAM_LEFS)" -rd in_def=$(TOP_BUILD)/6_final.def -rd design=rpc_top \
	  -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(TOP_BLOCK_GDS)" -rd allow_empty='fake.*' \
	  -rd out_file=$@ 2>&1 | tee $(TOP_BUILD)/logs/6_final_gds.log

# layout picture of the routed top
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.def flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(TOP_BUILD)/6_final.def $@ $(PORT_IMAGE_LEFS) $(abspath $(TOP_FINAL_VIEWS)/rpc_port.lef)

# sign-off of the top, which reads the partition's own run
signoff-rpc_top: $(TOP_BUILD)/6_final.gds
	signoff run signoff/rpc_top.toml -j 6 --out $(BUILD)/signoff/rpc_top

# static drop maps of the top from its sign-off run
TOP_IR := $(BUILD)/signoff/rpc_top/ir
TOP_MAP_LEFS = $(PLATFORM_LEF)/fakeram_256x64.lef $(TOP_FINAL_VIEWS)/rpc_port.lef

.PHONY: maps-rpc_top
maps-rpc_top: $(TOP_BUILD)/ir_vdd.png $(TOP_BUILD)/ir_vss.png

$(TOP_BUILD)/ir_vdd.png: $(TOP_IR)/VDD.voltage.csv flow/lib/drop_map.py
	$(PYTHON_EXE) flow/lib/drop_map.py $< $@ --def $(TOP_BUILD)/6_final.def $(TOP_MAP_LEFS)

$(TOP_BUILD)/ir_vss.png: $(TOP_IR)/VSS.voltage.csv flow/lib/drop_map.py
	$(PYTHON_EXE) flow/lib/drop_map.py $< $@ --def $(TOP_BUILD)/6_final.def $(TOP_MAP_LEFS)
