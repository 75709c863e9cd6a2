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

FLOW_LIB := flow/lib/platform.tcl flow/lib/session.tcl flow/lib/checks.tcl flow/lib/report.tcl

.PHONY: FORCE
FORCE:

# Rewrite a stage's stamp only when the hash of its inputs and settings
# changes, so that a stage reruns on new content and never on a new date.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; printf '%s\n' $3; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "stamp: $(notdir $1) has new inputs"; fi
endef

include flow/rpc_port/rules.mk
-include flow/rpc_top/rules.mk
