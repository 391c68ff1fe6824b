# Not included by the Makefile. These rules made sched_eco2 and sched_1000_eco2 as ECOs on
# release 1.1's ECO layout and release 1.2's grade layout, up to release 1.5; both levels
# are now laid out again from their sources (eco2/layout.mk). They need the eco2_checks
# macro of tools/eco2.mk.

# The second ECO on two routed databases: release 1.1's ECO layout (sched_eco2, 800 MHz)
# and release 1.2's speed grade layout (sched_1000_eco2, 1,000 MHz). Each level runs
# synthesis of its patched RTL (gatesyn), the netlist patch, its placement and routing
# (laypnr, flow/eco.tcl) and the flow's finishing steps in folders of its own. The start
# layouts are never rebuilt here.

# The RTL change moves the next state of u_fence.bursts_done and u_fence.idle. Random
# responses reach bursts_done, but idle also needs an empty decoder, which they never
# give, so both are named.
ECO2_TAKE = u_fence\.(bursts_done|idle)\b
ECO2_PREFIX = eco2_

# $(1) level, $(2) output folder, $(3) patched source folder, $(4) start's final folder,
# $(5) functional SDC, $(6) flow settings, $(7) the file that marks the start as built
define eco2_level
$(1)_RTL = $$$$(ls $(3)/rtl/sched_pkg.sv; ls $(3)/rtl/*.sv | grep -v /sched_pkg.sv | sort)
$(1)_ORFS_WORK = $$(abspath $(2))/orfs
$(1)_ORFS_RESULTS = $$($(1)_ORFS_WORK)/results/asap7/sched/base

# synthesis of the patched RTL
$(2)/stamps/synth: $(2)/design.json tools/synth.tcl $(5) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$($(1)_RTL) tools/synth.tcl $(5) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/synth/sched.v: $(2)/stamps/synth
	rm -rf $(2)/synth && mkdir -p $(2)/synth
	gatesyn tools/synth.tcl $(2)/synth $(5) $$($(1)_RTL) > $(2)/synth/synth.log 2>&1 \
		|| { tail -30 $(2)/synth/synth.log; exit 1; }
	tclsh tools/unit_cells.tcl $(2)/synth > $(2)/synth/unit_cells.log 2>&1 || { tail -20 $(2)/synth/unit_cells.log; exit 1; }

# netlist patch
$(2)/stamps/patch: $(2)/synth/sched.v $(7) scripts/eco_patch.py FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $$(filter-out FORCE,$$^); echo 'take $$(ECO2_TAKE) prefix $$(ECO2_PREFIX)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/patch/edits.tcl: $(2)/stamps/patch
	rm -rf $(2)/patch && mkdir -p $(2)/patch
	python3 scripts/eco_patch.py --routed $(4)/sched.v --patched $(2)/synth/sched.v --liberty $$(SS_LIBERTY) \
		--take '$$(ECO2_TAKE)' --prefix $$(ECO2_PREFIX) --tcl $$@ --report $(2)/patch/report.txt
	grep -v "^  cell " $(2)/patch/report.txt

# placement and routing of the patch
$(2)/stamps/route: $(2)/stamps/patch $(2)/patch/edits.tcl flow/eco.tcl flow/eco_scan.tcl flow/parasitics.tcl FORCE
	$$(stamp)

$(2)/flow/eco_route.odb: $(2)/stamps/route
	rm -rf $(2)/flow && mkdir -p $(2)/flow
	ECO_OUT=$$(abspath $(2)/flow) ECO_START=$$(abspath $(4))/sched.odb ECO_EDITS=$$(abspath $(2))/patch/edits.tcl \
		ECO_SDC=$$(abspath $(5)) ECO_PREFIX=$$(ECO2_PREFIX) ECO_HOLD_CONES=1 PLATFORM_DIR=$$(KIT_DIR) \
		$$(PNR_EXE) -threads $$(FLOW_THREADS) -exit flow/eco.tcl > $(2)/flow/eco.log 2>&1 \
		|| { tail -30 $(2)/flow/eco.log; exit 1; }
	grep -E "^eco:|DRT-0199|DPL-0001" $(2)/flow/eco.log | tail -14

# finishing, in a work folder of the level's own
$(2)/final/sched.def: $(2)/flow/eco_route.odb flow/spef.tcl
	rm -rf $$($(1)_ORFS_WORK) && mkdir -p $$($(1)_ORFS_RESULTS)
	cp $(2)/flow/eco_route.odb $$($(1)_ORFS_RESULTS)/5_route.odb
	cp $(4)/sched.sdc $$($(1)_ORFS_RESULTS)/5_route.sdc
	cp $(2)/synth/sched.v $$($(1)_ORFS_RESULTS)/1_2_yosys.v
	cp $(5) $$($(1)_ORFS_RESULTS)/1_2_yosys.sdc
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(abspath $(6)) WORK_HOME=$$($(1)_ORFS_WORK) \
		OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(FLOW_THREADS) do-finish do-gds
	rm -rf $(2)/final && mkdir -p $(2)/final
	cp $$($(1)_ORFS_RESULTS)/6_final.gds $(2)/final/sched.gds
	cp $$($(1)_ORFS_RESULTS)/6_final.v $(2)/final/sched.v
	cp $$($(1)_ORFS_RESULTS)/6_final.sdc $(2)/final/sched.sdc
	cp $$($(1)_ORFS_RESULTS)/6_final.odb $(2)/final/sched.odb
	SPEF_ODB=$$($(1)_ORFS_RESULTS)/6_final.odb SPEF_DIR=$$(abspath $(2)/final) PLATFORM_DIR=$$(KIT_DIR) \
		$$(PNR_EXE) -exit flow/spef.tcl > $(2)/final/spef.log 2>&1 || { tail -20 $(2)/final/spef.log; exit 1; }
	cp $$($(1)_ORFS_RESULTS)/6_final.def $$@
endef

$(eval $(call eco2_level,ECO2,$(ECO2_OUT),$(ECO2_SRC),$(ECO_FINAL),constraints/sched_func.sdc,flow/config.mk,$(ECO_FINAL)/sched.def))
$(eval $(call eco2_level,S1000_ECO2,$(S1000_ECO2_OUT),$(S1000_ECO2_SRC),$(S1000_OUT)/flow/final,constraints/sched_1000_func.sdc,flow/config_1000.mk,$(S1000_ECO2_OUT)/stamps/start))

# The grade's start layout is built by its own flow rules, in a make of their own, so
# its patch waits on a stamp of the final DEF.
$(S1000_ECO2_OUT)/stamps/start: FORCE
	$(MAKE) --no-print-directory s1000-final
	@mkdir -p $(dir $@)
	@sha256sum $(S1000_OUT)/flow/final/sched.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco2-synth eco2-patch eco2 s1000-eco2-synth s1000-eco2-patch s1000-eco2

eco2-synth: $(ECO2_OUT)/synth/sched.v
eco2-patch: $(ECO2_OUT)/patch/edits.tcl
eco2: $(ECO2_OUT)/final/sched.def
s1000-eco2-synth: $(S1000_ECO2_OUT)/synth/sched.v
s1000-eco2-patch: $(S1000_ECO2_OUT)/patch/edits.tcl
s1000-eco2: $(S1000_ECO2_OUT)/final/sched.def


$(eval $(call eco2_checks,ECO2,$(ECO2_OUT),$(ECO2_SRC),constraints/sched_func.sdc,flow/config.mk,$(ECO_CHAINS)))
$(eval $(call eco2_checks,S1000_ECO2,$(S1000_ECO2_OUT),$(S1000_ECO2_SRC),constraints/sched_1000_func.sdc,flow/config.mk flow/config_1000.mk,$(S1000_CHAINS)))

ECO2_OWN_CHECKS = clock_report check_floorplan scan_shift xprop slvt_share views_sdc_check

# make eco2-check-NAME or s1000-eco2-check-NAME runs one of them.
eco2-check-clock_report eco2-check-check_floorplan: eco2-check-%: $(ECO2_OUT)/checks/%
s1000-eco2-check-clock_report s1000-eco2-check-check_floorplan: s1000-eco2-check-%: $(S1000_ECO2_OUT)/checks/%
eco2-check-scan_shift eco2-check-xprop eco2-check-slvt_share: eco2-check-%: $(ECO2_OUT)/final/sched.def
	$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)
s1000-eco2-check-scan_shift s1000-eco2-check-xprop s1000-eco2-check-slvt_share: s1000-eco2-check-%: $(S1000_ECO2_OUT)/final/sched.def
	$(MAKE) --no-print-directory $* $(S1000_ECO2_CHECK_VARS)
eco2-check-views_sdc_check: $(ECO2_OUT)/checks/views
	$(MAKE) --no-print-directory -o $(ECO2_OUT)/final/sched.def views_sdc_check $(ECO2_CHECK_VARS)
s1000-eco2-check-views_sdc_check: $(S1000_ECO2_OUT)/checks/views
	$(MAKE) --no-print-directory -o $(S1000_ECO2_OUT)/final/sched.def views_sdc_check $(S1000_ECO2_CHECK_VARS)
eco2-views: $(ECO2_OUT)/checks/views
s1000-eco2-views: $(S1000_ECO2_OUT)/checks/views

.PHONY: $(addprefix eco2-check-,$(ECO2_OWN_CHECKS)) $(addprefix s1000-eco2-check-,$(ECO2_OWN_CHECKS)) eco2-views s1000-eco2-views \
	$(ECO2_OUT)/checks/clock_report $(ECO2_OUT)/checks/check_floorplan $(ECO2_OUT)/checks/views \
	$(S1000_ECO2_OUT)/checks/clock_report $(S1000_ECO2_OUT)/checks/check_floorplan $(S1000_ECO2_OUT)/checks/views

# PICTURES OF THE ECO REGIONS
# The middle of each layout, from the fence up to the decoder, coloured by unit, with the
# second ECO's cells in the selection colour.
runs/sched_eco2.png runs/sched_1000_eco2.png: runs/%.png: flow/image.tcl
	$(eval level_out := $(if $(filter sched_eco2,$*),$(ECO2_OUT),$(S1000_ECO2_OUT)))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) IMAGE_DEF=$(level_out)/final/sched.def \
		IMAGE_FILE=$(abspath $(level_out))/eco2_region.png IMAGE_UNITS=1 IMAGE_RESOLUTION=0.05 IMAGE_AREA="70 0 135 85" \
		IMAGE_MARK='eco2_*' $(OPENROAD_VIEWER) -gui -no_settings flow/image.tcl > $(level_out)/eco2_image.log 2>&1
	convert $(level_out)/eco2_region.png -alpha off -colors 64 PNG8:$@
	test -s $@ && test $$(stat -c %s $@) -lt 1048576

eco2-images: runs/sched_eco2.png runs/sched_1000_eco2.png

.PHONY: eco2-images

# NETLIST PATCH BAD CASE
# The ECO's own synthesized netlist against its routed one changes no register, and the
# patch must refuse it.
eco2-patch-bad: $(ECO_OUT)/synth/sched.v $(ECO_FINAL)/sched.def
	@mkdir -p $(ECO2_OUT)/patch_bad
	@python3 scripts/eco_patch.py --routed $(ECO_FINAL)/sched.v --patched $(ECO_OUT)/synth/sched.v --liberty $(SS_LIBERTY) \
		--prefix $(ECO2_PREFIX) --tcl $(ECO2_OUT)/patch_bad/edits.tcl --report $(ECO2_OUT)/patch_bad/report.txt \
		> $(ECO2_OUT)/patch_bad/patch.log 2>&1; status=$$?; cat $(ECO2_OUT)/patch_bad/patch.log; \
		if [ $$status -ne 0 ] && grep -q "^eco_patch: FAIL no register changed" $(ECO2_OUT)/patch_bad/patch.log; then \
			echo "eco_patch refuses a patch that changes no register, as it must"; \
		else echo "eco_patch did not refuse a patch that changes no register"; exit 1; fi

.PHONY: eco2-patch-bad
