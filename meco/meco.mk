# METAL-ONLY ECO SOURCES
# The second ECO's patched copy is copied again and gets the metal-only ECO's patches
# on top, so that every released source and the compact block's still build unchanged.
MECO_OUT ?= build/meco
MECO_SRC = $(MECO_OUT)/src
MECO_PATCHES = $(wildcard meco/rtl.patch meco/model.patch meco/bench.patch)

.PHONY: meco-src meco-model-test

$(MECO_OUT)/stamps/src: $(ECO2_OUT)/stamps/src $(MECO_PATCHES) scripts/speed_design.py FORCE
	$(stamp)

$(MECO_OUT)/design.json: $(MECO_OUT)/stamps/src $(ECO2_OUT)/design.json
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(ECO2_SRC)/design.json $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do patch -p1 -s -d $(MECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/speed_design.py $(MECO_SRC)/design.json $@ --prefix $(MECO_SRC) --period 1.25 \
		--config flow/config_compact.mk --sdc constraints/sched_func.sdc

meco-src: $(MECO_OUT)/design.json

meco-model-test: meco-src
	$(MODEL_PYTHON) $(MECO_SRC)/model/test_model.py
