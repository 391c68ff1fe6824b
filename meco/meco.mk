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

# MASKS THAT CHANGE
# A per-layer compare of the spare-cell and the ECO GDS files, hierarchical: the shapes
# of the top cell, every cell's placement and every cell's contents, layer by layer. Pass
# figure, set before the first compare: only metal and via layers up to M5 (M1 to M5 and
# V1 to V4) differ. The bad case is the ECO GDS with one cell moved by a placement site,
# which the compare must refuse for that cell's base layers.
MECO_MASK_LAYERS = M1,M2,M3,M4,M5,V1,V2,V3,V4
MECO_MASKS = $(MECO_OUT)/masks

.PHONY: meco-masks meco-masks-bad

meco-masks: $(MECO_OUT)/final/sched.def
	@mkdir -p $(MECO_MASKS)
	@python3 scripts/gds_layers.py $(COMPACT_FINAL)/sched.gds $(MECO_OUT)/final/sched.gds --platform $(KIT_DIR) \
		--allow $(MECO_MASK_LAYERS) > $(MECO_MASKS)/compare.txt 2>&1; status=$$?; cat $(MECO_MASKS)/compare.txt; \
		test $$status -eq 0 && grep -q "^gds_layers: PASS" $(MECO_MASKS)/compare.txt

meco-masks-bad: $(MECO_OUT)/final/sched.def
	@mkdir -p $(MECO_MASKS)
	python3 tests/cases/gds_move_cell.py $(MECO_OUT)/final/sched.gds $(MECO_MASKS)/moved.gds
	@python3 scripts/gds_layers.py $(COMPACT_FINAL)/sched.gds $(MECO_MASKS)/moved.gds --platform $(KIT_DIR) \
		--allow $(MECO_MASK_LAYERS) > $(MECO_MASKS)/moved.txt 2>&1; status=$$?; grep "^gds_layers" $(MECO_MASKS)/moved.txt; \
		if [ $$status -eq 1 ] && grep -q "^gds_layers: FAIL, layers outside --allow differ" $(MECO_MASKS)/moved.txt; then \
			echo "refused, as it must be: the ECO GDS with one cell moved changes base layers"; \
		else echo "meco-masks-bad: FAIL, the compare does not refuse $(MECO_MASKS)/moved.gds"; exit 1; fi

# FUNCTION OF THE METAL-ONLY ECO
# The locked bench with the patches and every directed bench of the level, the second
# ECO's strict benches and the tRAS hold bench with +strict among them, on the new RTL, as
# sign-off runs them.
.PHONY: meco-function
meco-function: meco-src
	signoff run signoff/sched_compact_meco.toml --only lock,design,bench --out build/signoff/meco_function -j $(SIGNOFF_JOBS)

# PICTURE
# The final layout with the spares that the ECO takes marked, listed from its edits.
MECO_IMAGE = runs/sched_compact_meco.png

$(MECO_IMAGE): $(MECO_OUT)/final/sched.def $(MECO_OUT)/map/edits.tcl flow/image.tcl
	grep -o '{spare_[0-9]*_[0-9]*_[a-z]*[0-9]*}' $(MECO_OUT)/map/edits.tcl | tr -d '{}' | sort -u > $(MECO_OUT)/used_spares.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) IMAGE_DEF=$< IMAGE_FILE=$(abspath $(MECO_OUT))/final_units.png \
		IMAGE_UNITS=1 IMAGE_RESOLUTION=0.2 IMAGE_MARK_FILE=$(MECO_OUT)/used_spares.txt \
		$(OPENROAD_VIEWER) -gui -no_settings flow/image.tcl > $(MECO_OUT)/final_image.log 2>&1
	convert $(MECO_OUT)/final_units.png -alpha off -colors 64 PNG8:$@
	test -s $@ && test $$(stat -c %s $@) -lt 1048576

meco-image: $(MECO_IMAGE)

.PHONY: meco-image
