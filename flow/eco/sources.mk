# Release 1.1 sources

# The ECO's RTL, model and test changes are patches in eco/, applied in
# order to a copy of the released sources. The released files stay as they
# are, so that release 1.0 is still built and signed off from them.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
ECO_TREES := rtl tb model tests

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(BUILD)/eco/sources.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort),)

$(ECO_SRC)/applied: $(BUILD)/eco/sources.stamp
	@echo "eco: applying $(ECO_PATCHES) to a copy of $(ECO_TREES)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch; done
	cp $< $@
