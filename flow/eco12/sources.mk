# Release 1.2 sources

# Release 1.2's RTL, model and test changes are patches in eco/1.2, applied
# after release 1.1's (eco/*.patch) to a copy of the released sources. The
# released files and release 1.1's patches stay as they are, so that
# releases 1.0 and 1.1 are still built and signed off from them.
ECO12_SRC := $(BUILD)/eco12/src
ECO12_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.2/*.patch))

.PHONY: eco12-sources
eco12-sources: $(ECO12_SRC)/applied

$(BUILD)/eco12/sources.stamp: FORCE
	$(call stamp,$@,$(ECO12_PATCHES) $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort),)

$(ECO12_SRC)/applied: $(BUILD)/eco12/sources.stamp
	@echo "eco12: applying $(ECO12_PATCHES) to a copy of $(ECO_TREES)"
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r $(ECO_TREES) $(ECO12_SRC)/
	find $(ECO12_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO12_PATCHES); do patch -d $(ECO12_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch; done
	cp $< $@
