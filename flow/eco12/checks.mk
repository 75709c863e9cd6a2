# Project checks on the release 1.2 layouts

# The partition is release 1.1's.
TOP_A_ECO12_BUILD := $(BUILD)/rpc_top_eco12
TOP_B_ECO12_BUILD := $(BUILD)/rpc_top_b_eco12

.PHONY: checks-eco12 check-scan-eco12 check-xprop-eco12 check-slvt-eco12 check-flat-timing-eco12 check-clocks-eco12
.PHONY: check-floorplan-eco12 check-pins-b-eco12 check-partitions-b-eco12
checks-eco12: check-scan-eco12 check-xprop-eco12 check-slvt-eco12 check-flat-timing-eco12 check-clocks-eco12 check-floorplan-eco12 \
  check-pins-b-eco12 check-partitions-b-eco12

# scan shift through every chain of both tops on the release 1.1 partition
check-scan-eco12:
	$(PYTHON_EXE) scripts/scan_shift.py rpc_top --netlist rpc_port=$(PORT_ECO_BUILD)/6_final.v --netlist rpc_top=$(TOP_A_ECO12_BUILD)/6_final.v
	$(PYTHON_EXE) scripts/scan_shift.py rpc_top --netlist rpc_port=$(PORT_ECO_BUILD)/6_final.v --netlist rpc_top=$(TOP_B_ECO12_BUILD)/6_final.v

# four-state simulation of the release 1.2 RTL
check-xprop-eco12: eco12-sources
	$(MAKE) check-xprop XPROP_BUILD=$(CHECK_BUILD)/xprop_eco12 XPROP_TB=$(ECO12_SRC)/tb/xcheck_tb.sv \
	  XPROP_RTL="$$($(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/rpc_top_eco12.json'))['files']))")"

# SLVT share of the release 1.2 final netlists, with the release 1.1 partition
check-slvt-eco12:
	$(PYTHON_EXE) scripts/slvt_share.py rpc_port rpc_top rpc_top_b --file rpc_port=$(PORT_ECO_BUILD)/6_final.v \
	  --file rpc_top=$(TOP_A_ECO12_BUILD)/6_final.v --file rpc_top_b=$(TOP_B_ECO12_BUILD)/6_final.v

# flat setup and hold of both revisions on the release 1.1 partition, one
# stitched SPEF a corner and revision
check-flat-timing-eco12:
	FLAT_CORNER=slow PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_A_ECO12_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_A_ECO12_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_eco12_ss.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=fast PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ff) FLAT_TOP_NETLIST=$(TOP_A_ECO12_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_A_ECO12_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_eco12_ff.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=slow PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_B_ECO12_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_B_ECO12_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_b_eco12_ss.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=fast PYTHON_EXE=$(PYTHON_EXE) $(call PORT_ECO_FLAT,ff) FLAT_TOP_NETLIST=$(TOP_B_ECO12_BUILD)/6_final.v \
	  FLAT_TOP_SPEF=$(TOP_B_ECO12_BUILD)/6_final.spef FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_b_eco12_ff.spef $(STA) scripts/flat_timing.tcl

# insertion and skew of each clock in both flat layouts at SS
check-clocks-eco12:
	CLOCK_CORNER=slow $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_A_ECO12_BUILD)/6_final.v FLAT_TOP_SPEF=$(TOP_A_ECO12_BUILD)/6_final.spef \
	  $(STA) scripts/clock_report.tcl
	CLOCK_CORNER=slow $(call PORT_ECO_FLAT,ss) FLAT_TOP_NETLIST=$(TOP_B_ECO12_BUILD)/6_final.v FLAT_TOP_SPEF=$(TOP_B_ECO12_BUILD)/6_final.spef \
	  $(STA) scripts/clock_report.tcl

# floorplan and scan targets of both tops' release 1.2 databases
# One target a database, so that 'make -k' runs the later ones when an
# earlier one fails (the tops' west strip row fails on both).
.PHONY: check-floorplan-eco12-rpc_top check-floorplan-eco12-rpc_top_b
check-floorplan-eco12: check-floorplan-eco12-rpc_top check-floorplan-eco12-rpc_top_b
check-floorplan-eco12-rpc_top:
	python3 scripts/check_floorplan.py rpc_top --database $(TOP_A_ECO12_BUILD)/6_final.odb
check-floorplan-eco12-rpc_top_b:
	python3 scripts/check_floorplan.py rpc_top --database $(TOP_B_ECO12_BUILD)/6_final.odb

# revision B's pins against revision A, and its partitions against the
# release 1.1 partition's GDS
check-pins-b-eco12: $(TOP_A_ECO12_BUILD)/6_final.odb $(TOP_B_ECO12_BUILD)/6_final.odb
	python3 scripts/compare_pins.py $^

check-partitions-b-eco12: $(TOP_B_ECO12_BUILD)/6_final.gds $(PORT_ECO_BUILD)/6_final.gds $(TOP_A_ECO12_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/match_partitions.py $^
