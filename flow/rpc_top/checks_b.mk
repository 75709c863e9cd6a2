# Revision B checks against revision A

TOP_BUILD ?= $(BUILD)/rpc_top
TOP_B_BUILD ?= $(BUILD)/rpc_top_b
PORT_BUILD ?= $(BUILD)/rpc_port

.PHONY: final-rpc_top_b check-pins-b check-partitions-b

# revision B: the same flow inside the narrower outline
TOP_B_DIE_WIDTH := 405.672
# Its pins come from revision A's placed DEF, and its scan chains from
# revision A's chain order, so that it can be laid out beside revision A.
# No later stage of revision A moves a pin, and check-pins-b compares the
# final databases of both.
final-rpc_top_b: $(TOP_BUILD)/3_place_pins.def $(TOP_BUILD)/3_1_global_chains.txt
	$(MAKE) final-rpc_top TOP_BUILD=$(TOP_B_BUILD) TOP_DIE_WIDTH=$(TOP_B_DIE_WIDTH) TOP_PIN_REFERENCE=$(TOP_BUILD)/3_place_pins.def \
	  TOP_SCAN_REFERENCE=$(TOP_BUILD)/3_1_global_chains.txt

# revision A's pins: the placed DEF's header and PINS section, which is all
# that revision B's floorplan reads, rewritten only when they change, so
# that a new placement of revision A with the same pins leaves revision B's
# stages as they are
$(TOP_BUILD)/3_place_pins.def: $(TOP_BUILD)/3_place.odb
	awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) /{print} /^PINS /{p=1} p{print} /^END PINS/{exit}' $(TOP_BUILD)/3_place.def > $@.new
	@grep -q '^END PINS' $@.new || { echo "pins: no PINS section in $(TOP_BUILD)/3_place.def"; rm $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; echo "pins: $@ has new pins"; fi

# sign-off of revision B, which reads revision A's final database
.PHONY: signoff-rpc_top_b
signoff-rpc_top_b: final-rpc_top_b $(TOP_BUILD)/6_final.odb
	signoff run signoff/rpc_top_b.toml -j 6 --out $(BUILD)/signoff/rpc_top_b

# north, south and west pins in place, east pins moved with the edge
check-pins-b: $(TOP_BUILD)/6_final.odb $(TOP_B_BUILD)/6_final.odb
	python3 scripts/compare_pins.py $^

# partition cells equal to the partition's GDS, placed as in revision A
check-partitions-b: $(TOP_B_BUILD)/6_final.gds $(PORT_BUILD)/6_final.gds $(TOP_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/match_partitions.py $^

# the project's own checks on revision B's final layout
.PHONY: check-flat-timing-b check-clocks-b check-scan-b check-slvt-b check-floorplan-b checks-b
checks-b: check-pins-b check-partitions-b check-flat-timing-b check-clocks-b check-scan-b check-slvt-b check-floorplan-b

TOP_B_FLAT = FLAT_TOP_NETLIST=$(TOP_B_BUILD)/6_final.v FLAT_TOP_SPEF=$(TOP_B_BUILD)/6_final.spef

check-flat-timing-b:
	FLAT_CORNER=slow PYTHON_EXE=$(PYTHON_EXE) $(TOP_B_FLAT) FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_b_ss.spef $(STA) scripts/flat_timing.tcl
	FLAT_CORNER=fast PYTHON_EXE=$(PYTHON_EXE) $(TOP_B_FLAT) FLAT_STITCHED_SPEF=$(BUILD)/flat/rpc_top_b_ff.spef $(STA) scripts/flat_timing.tcl

check-clocks-b:
	CLOCK_CORNER=slow $(TOP_B_FLAT) $(STA) scripts/clock_report.tcl

check-scan-b:
	$(PYTHON_EXE) scripts/scan_shift.py rpc_top --netlist rpc_top=$(TOP_B_BUILD)/6_final.v

check-slvt-b:
	$(PYTHON_EXE) scripts/slvt_share.py rpc_top --file rpc_top=$(TOP_B_BUILD)/6_final.v

check-floorplan-b:
	python3 scripts/check_floorplan.py rpc_top --database $(TOP_B_BUILD)/3_place.odb
