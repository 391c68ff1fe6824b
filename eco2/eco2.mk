# SECOND ECO SOURCES
# The ECO's and the 1,000 MHz grade's patched copies are copied again and get the second
# ECO's patches on top, so that every released source still builds unchanged. The grade's
# copy is taken without its burst fix, which bursts/rtl.patch brings here.
# The grade's lockstep bench gets the 800 MHz copy's changed modules as its reference.
ECO2_OUT ?= build/eco2
ECO2_SRC = $(ECO2_OUT)/src
S1000_ECO2_OUT ?= build/s1000_eco2
S1000_ECO2_SRC = $(S1000_ECO2_OUT)/src
ECO2_PATCHES = $(wildcard eco2/rtl.patch eco2/model.patch bursts/rtl.patch bursts/model.patch)

.PHONY: eco2-src s1000-eco2-src eco2-model-test

$(ECO2_OUT)/stamps/src: $(ECO_OUT)/stamps/src $(ECO2_PATCHES) scripts/eco_design.py FORCE
	$(stamp)

$(ECO2_OUT)/design.json: $(ECO2_OUT)/stamps/src $(ECO_OUT)/design.json
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO2_SRC)/design.json $@ $(ECO2_SRC)

eco2-src: $(ECO2_OUT)/design.json

$(S1000_ECO2_OUT)/stamps/src: $(S1000_OUT)/stamps/src $(ECO2_OUT)/stamps/src $(ECO2_PATCHES) scripts/speed_design.py \
	tests/bench/rename_reference.py FORCE
	$(stamp)

$(S1000_ECO2_OUT)/design.json: $(S1000_ECO2_OUT)/stamps/src $(S1000_OUT)/design.json $(ECO2_OUT)/design.json
	rm -rf $(S1000_ECO2_SRC) && mkdir -p $(S1000_ECO2_SRC)
	cp -r $(S1000_BASE)/rtl $(S1000_BASE)/tb $(S1000_BASE)/model $(S1000_BASE)/tests $(S1000_BASE)/design.json $(S1000_ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(S1000_ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/speed_design.py $(S1000_ECO2_SRC)/design.json $@ --prefix $(S1000_ECO2_SRC) --period 1.0 \
		--config flow/config_1000.mk --sdc constraints/sched_1000_func.sdc
	rm -rf $(S1000_ECO2_OUT)/reference
	python3 tests/bench/rename_reference.py $(ECO2_SRC)/rtl $(S1000_ECO2_OUT)/reference

s1000-eco2-src: $(S1000_ECO2_OUT)/design.json

eco2-model-test: eco2-src
	$(MODEL_PYTHON) $(ECO2_SRC)/model/test_model.py

# FUNCTION OF THE NEW RTL
# The locked bench, the strict directed benches and, for the grade, the lockstep bench
# against the 800 MHz second ECO, as sign-off runs them.
eco2-function: eco2-src
	signoff run $(SIGNOFF_ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_function -j $(SIGNOFF_JOBS)

s1000-eco2-function: s1000-eco2-src
	signoff run $(SIGNOFF_1000_ECO2_CONFIG) --only lock,design,bench --out build/signoff/s1000_eco2_function -j $(SIGNOFF_JOBS)

.PHONY: eco2-function s1000-eco2-function
