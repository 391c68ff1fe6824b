# ECO SOURCES
# The frozen RTL, bench and model stay as they are. The ECO's copies are made under
# build/eco/src and patched there, so that the frozen database still rebuilds unchanged.
ECO_OUT ?= build/eco
ECO_SRC = $(ECO_OUT)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/model.patch)
ECO_INPUTS = design.json $(wildcard rtl/*.sv rtl/sim/*.v tb/*.sv model/*.py tests/cases/*/*) $(ECO_PATCHES) scripts/eco_design.py

.PHONY: eco-src eco-model-test

$(ECO_OUT)/stamps/src: $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_OUT)/design.json: $(ECO_OUT)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $@ $(ECO_SRC)

eco-src: $(ECO_OUT)/design.json

eco-model-test: eco-src
	$(MODEL_PYTHON) $(ECO_SRC)/model/test_model.py
