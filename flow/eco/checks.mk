# Project checks on the release 1.1 layouts

TOP_ECO_BUILD := $(BUILD)/rpc_top_eco
TOP_B_ECO_BUILD := $(BUILD)/rpc_top_b_eco
PORT_ECO_FLAT = FLAT_PORT_NETLIST=$(PORT_ECO_BUILD)/6_final.v FLAT_PORT_SPEF=$(PORT_ECO_BUILD)/6_final_$(1).spef

.PHONY: checks-eco check-scan-eco check-xprop-eco check-slvt-eco check-flat-timing-eco check-clocks-eco
.PHONY: check-floorplan-eco check-pins-b-eco check-partitions-b-eco
checks-eco: check-scan-eco check-xprop-eco check-slvt-eco check-flat-timing-eco check-clocks-eco check-floorplan-eco \
  check-pins-b-eco check-partitions-b-eco

# scan shift through every chain of the ECO'd partition and of both tops on it
check-scan-eco:
	$(PYTHON_EXE) scripts/scan_shift.py rpc_port --netlist rpc_port=$(PORT_ECO_BUILD)/6_final.v
	$(PYTHON_EXE) scripts/scan_shift.py rpc_top --netlist rpc_port=$(PORT_ECO_BUILD)/6_final.v --netlist rpc_top=$(TOP_ECO_BUILD)/6_final.v
	$(PYTHON_EXE) scripts/scan_shift.py rpc_top --netlist rpc_port=$(PORT_ECO_BUILD)/6_final.v --netlist rpc_top=$(TOP_B_ECO_BUILD)/6_final.v

# four-state simulation of the patched RTL
check-xprop-eco: eco-sources
	$(MAKE) check-xprop XPROP_BUILD=$(CHECK_BUILD)/xprop_eco XPROP_TB=$(ECO_SRC)/tb/xcheck_tb.sv \
	  XPROP_RTL="$$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/rpc_top_eco.json'))['files']))")"

# SLVT share of the ECO'd final netlists
check-slvt-eco:
	$(PYTHON_EXE) scripts/slvt_share.py rpc_port rpc_top rpc_top_b --file rpc_port=$(PORT_ECO_BUILD)/6_final.v \
	  --file rpc_top=$(TOP_ECO_BUILD)/6_final.v --file rpc_top_b=$(TOP_B_ECO_BUILD)/6_final.v

# flat setup and hold of both revisions on the ECO'd partition, one
# stitched SPEF a corner and revision
check-flat-timing-eco:
	FLAT_CORNER=slow PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_ECO_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_ECO_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_eco_ss.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=fast PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ff) FLAT_TOP_NETLIST=$(TOP_ECO_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_ECO_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_eco_ff.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=slow PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_B_ECO_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_B_ECO_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_b_eco_ss.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=fast PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ff) FLAT_TOP_NETLIST=$(TOP_B_ECO_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_B_ECO_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_b_eco_ff.spef $(STA) scripts/flat_timing.tcl

# insertion and skew of each clock in both flat layouts at SS
check-clocks-eco:
	CLOCK_CORNER=slow $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_ECO_BUILD)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_BUILD)/6_final.spef \
	  $(STA) scripts/clock_report.tcl
	CLOCK_CORNER=slow $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_B_ECO_BUILD)/6_final.v FLAT_TOP_SPEF=$(TOP_B_ECO_BUILD)/6_final.spef \
	  $(STA) scripts/clock_report.tcl

# floorplan and scan targets of the ECO'd partition's final database and of
# both tops' release 1.1 databases, which are release 1.0's
# One target a database, so that 'make -k' runs the later ones when an
# earlier one fails (the tops' west strip row fails on both).
.PHONY: check-floorplan-eco-rpc_port check-floorplan-eco-rpc_top check-floorplan-eco-rpc_top_b
check-floorplan-eco: check-floorplan-eco-rpc_port check-floorplan-eco-rpc_top check-floorplan-eco-rpc_top_b
check-floorplan-eco-rpc_port:
	python3 scripts/check_floorplan.py rpc_port --database $(PORT_ECO_BUILD)/6_final.odb
check-floorplan-eco-rpc_top:
	python3 scripts/check_floorplan.py rpc_top --database $(TOP_ECO_BUILD)/6_final.odb
check-floorplan-eco-rpc_top_b:
	python3 scripts/check_floorplan.py rpc_top --database $(TOP_B_ECO_BUILD)/6_final.odb

# revision B's pins against revision A, and its partitions against the
# ECO'd partition's GDS
check-pins-b-eco: $(TOP_ECO_BUILD)/6_final.odb $(TOP_B_ECO_BUILD)/6_final.odb
	python3 scripts/compare_pins.py $^

check-partitions-b-eco: $(TOP_B_ECO_BUILD)/6_final.gds $(PORT_ECO_BUILD)/6_final.gds $(TOP_ECO_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/match_partitions.py $^
