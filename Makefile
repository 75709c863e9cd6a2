# Implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
PYTHON_EXE ?= python3
export TMPDIR := /tmp

# Every OpenROAD stage runs on seven threads, so that both levels can run
# side by side on the machine and each run repeats exactly. Keep BUILD as
# it is: a tie in revision A's placement followed the length of the results
# folder's path (r32, mended in flow/rpc_top/mirror_ties.tcl).
export FLOW_THREADS := 7

FLOW_LIB := flow/lib/platform.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/report.tcl

.PHONY: FORCE
FORCE:

# Rewrite a stage's stamp only when the hash of its inputs and settings
# changes, so that a stage reruns on new content and never on a new date.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
@mkdir -p $(dir $1)
@t=$1.new.$$$$; { sha256sum $2; printf '%s\n' $3; } > $$t; \
  if cmp -s $$t $1; then rm $$t; else mv $$t $1; echo "stamp: $(notdir $1) has new inputs"; fi
endef

include flow/rpc_port/rules.mk
-include flow/rpc_top/rules.mk
include flow/rpc_top/checks_b.mk

# continuous integration, the README's test command
# CI places the partition through legalization for its views, and takes the
# top through its floorplan only; both levels' full runs belong to signoff.
NPROC ?= 8
CI_OUT = $(BUILD)/ci
SIGNOFF := signoff run -j $(NPROC)

.PHONY: ci ci-model ci-function ci-flow ci-eco ci-eco12
ci: tool-versions ci-model ci-function ci-flow ci-eco ci-eco12
	@echo "ci: every step passed"

# the tools and host of this build, beside its results
.PHONY: tool-versions
tool-versions:
	@mkdir -p $(BUILD)
	scripts/tool_versions.sh $(BUILD)/tool_versions.txt

ci-model:
	@echo "ci: reference model tests and the build comparison's tests"
	python3 -m pytest -q tests scripts/tests

ci-function:
	@echo "ci: bench, coverage and mutants of both levels"
	$(SIGNOFF) signoff/rpc_port.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rpc_port_function
	$(SIGNOFF) signoff/rpc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rpc_top_function

ci-flow:
	@echo "ci: partition through global placement, then legalized for its views"
	$(MAKE) ci-place-rpc_port
	$(MAKE) place-rpc_port views-rpc_port check-floorplan-rpc_port PORT_VIEW_STAGE=3_place
	$(SIGNOFF) signoff/rpc_port.toml --early $(PORT_BUILD)/3_1_global.odb --out $(CI_OUT)/rpc_port_early
	@echo "ci: top through its floorplan"
	$(MAKE) floorplan-rpc_top PORT_VIEW_STAGE=3_place TOP_VIEWS=$(PORT_BUILD)/views
	python3 scripts/check_floorplan.py rpc_top --floorplan --database $(TOP_BUILD)/2_floorplan.odb
	$(SIGNOFF) signoff/rpc_top.toml --early $(TOP_BUILD)/1_synth.v --out $(CI_OUT)/rpc_top_early
	@echo "ci: four-state simulation and the partition's scan shift"
	$(MAKE) check-xprop
	$(PYTHON_EXE) scripts/scan_shift.py rpc_port

# release 1.1: the patched sources, their model tests, and the partition
# configuration's function checks (the top's shares its bench)
ci-eco:
	@echo "ci: release 1.1 sources, model tests and function checks"
	$(MAKE) eco-sources
	python3 -m pytest -q $(ECO_SRC)/tests
	$(SIGNOFF) signoff/rpc_port_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rpc_port_eco_function

# release 1.2: the patched sources, their model tests, and the top
# configuration's function checks
ci-eco12:
	@echo "ci: release 1.2 sources, model tests and function checks"
	$(MAKE) eco12-sources
	python3 -m pytest -q $(ECO12_SRC)/tests
	$(SIGNOFF) signoff/rpc_top_eco12.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rpc_top_eco12_function

include flow/checks.mk
include flow/handoff.mk
include flow/eco/sources.mk
include flow/eco/rpc_port.mk
include flow/eco/rpc_top.mk
include flow/eco/checks.mk
include flow/eco/handoff.mk
include flow/eco12/sources.mk
include flow/eco12/rpc_top.mk
include flow/eco12/layout.mk
include flow/eco12/checks.mk
include flow/eco12/handoff.mk

# sign-off of every level and revision from a clean checkout, the project's
# own checks and the hand-off views; this takes hours and runs outside CI
# It runs in three steps, each a make of its own, so that 'make -j2 signoff'
# lays out both revisions side by side and never signs off a top before the
# partition whose sign-off its 'levels' check reads (the tool versions are
# written first, to build/tool_versions.txt):
#  1. the partition's layout and sign-off, and both revisions' layouts
#     (revision B starts from revision A's placed pins and chain order);
#  2. both tops' sign-off and the project's own checks;
#  3. the hand-off views, in a make that finds revision B's database;
#  4. release 1.1: the partition's ECO on its release 1.0 database and its
#     sign-off, and both revisions of the top on the ECO'd partition;
#  5. both tops' release 1.1 sign-off, the project's checks on them and the
#     release 1.1 hand-off;
#  6. release 1.2: both revisions of the top changed on their release 1.1
#     databases, their sign-off, the project's checks on them and the
#     release 1.2 hand-off.
# Every step runs even when an earlier one fails; the status is the worst.
.PHONY: signoff signoff-checks signoff-eco signoff-eco12
signoff:
	status=0; \
	$(MAKE) tool-versions || status=1; \
	$(MAKE) -k signoff-rpc_port final-rpc_top final-rpc_top_b || status=1; \
	$(MAKE) -k signoff-rpc_top signoff-rpc_top_b signoff-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-eco12 || status=1; \
	exit $$status

# release 1.1 alone, on release 1.0's final databases
signoff-eco:
	status=0; \
	$(MAKE) -k signoff-rpc_port_eco eco-rpc_top eco-rpc_top_b || status=1; \
	$(MAKE) -k signoff-rpc_top_eco signoff-rpc_top_b_eco || status=1; \
	$(MAKE) -j1 -k checks-eco || status=1; \
	$(MAKE) handoff-eco || status=1; \
	exit $$status

# release 1.2 alone, on release 1.1's final databases
signoff-eco12:
	status=0; \
	$(MAKE) -k eco12-rpc_top eco12-rpc_top_b || status=1; \
	$(MAKE) -k signoff-rpc_top_eco12 signoff-rpc_top_b_eco12 || status=1; \
	$(MAKE) -j1 -k checks-eco12 || status=1; \
	$(MAKE) handoff-eco12 || status=1; \
	exit $$status

# the project's checks on both revisions, one at a time
signoff-checks:
	$(MAKE) -j1 -k check-scan check-xprop check-slvt check-flat-timing check-clocks check-floorplan-rpc_port \
	  check-floorplan-rpc_top checks-b

# release runs of each level and revision, with the release bars
.PHONY: release release-rpc_port release-rpc_top release-rpc_top_b
release: release-rpc_port release-rpc_top release-rpc_top_b
release-rpc_port:
	signoff run signoff/rpc_port.toml --release -j 6 --out $(BUILD)/signoff/rpc_port_release
release-rpc_top:
	signoff run signoff/rpc_top.toml --release -j 6 --out $(BUILD)/signoff/rpc_top_release
release-rpc_top_b:
	signoff run signoff/rpc_top_b.toml --release -j 6 --out $(BUILD)/signoff/rpc_top_b_release

# release runs of release 1.1
.PHONY: release-eco release-eco12
release-eco: release-rpc_port_eco release-rpc_top_eco release-rpc_top_b_eco

# release runs of release 1.2
release-eco12: release-rpc_top_eco12 release-rpc_top_b_eco12
