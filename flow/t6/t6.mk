# Six-tap lane: the tone lane block, hardened once and placed four times, and the top that holds them

T6 := build/t6
T6_BLOCK := rx_tone_lane
T6_TOP := rx_lane_t6
T6_BLOCK_BUILD := $(T6)/$(T6_BLOCK)
T6_TOP_BUILD := $(T6)/$(T6_TOP)
T6_BLOCK_SDC := constraints/t6/rx_tone_lane_func.sdc
T6_TOP_SDC := constraints/t6/rx_lane_t6_func.sdc
T6_BLOCK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(T6_BLOCK).json"))["files"]))')
T6_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(T6_TOP).json"))["files"]))')

# Rewrite a stamp in a build folder only when the content of its inputs changed: $(call t6_stamp,FOLDER,SETTINGS).
# The new stamp takes a name of its own, because the checks of continuous integration run side by side
# and read the same stamps.
define t6_stamp
	@mkdir -p $(1)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo "$(2)"; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: t6-design-files t6-bench t6-synth t6-block-synth t6-top-synth

# The design files of both levels against their source
t6-design-files:
	python3 scripts/design_t6.py --check

# The lane bench at six taps
t6-bench:
	BENCH_DESIGN=designs/$(T6_TOP).json BENCH_BUILD=$(CURDIR)/$(T6)/bench bash tests/run_bench.sh

# Synthesis of each level; the top keeps the tone lanes as instances
t6-synth: t6-block-synth t6-top-synth
t6-block-synth: $(T6_BLOCK_BUILD)/synth.v
t6-top-synth: $(T6_TOP_BUILD)/synth.v

$(T6_BLOCK_BUILD)/synth.stamp: $(T6_BLOCK_RTL) designs/$(T6_BLOCK).json $(SYNTH_SCRIPT) $(T6_BLOCK_SDC) tools/tools.mk FORCE
	$(call t6_stamp,$(T6_BLOCK_BUILD),)

$(T6_BLOCK_BUILD)/synth.v: $(T6_BLOCK_BUILD)/synth.stamp
	printf '%s\n' $(T6_BLOCK_RTL) > $(T6_BLOCK_BUILD)/rtl.f
	BUILD_DIR=$(T6_BLOCK_BUILD) TOP=$(T6_BLOCK) TAPS= SDC=$(T6_BLOCK_SDC) RTL_LIST=$(T6_BLOCK_BUILD)/rtl.f \
	  $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(T6_BLOCK_BUILD)/synth.log

$(T6_TOP_BUILD)/synth.stamp: $(T6_TOP_RTL) designs/$(T6_TOP).json $(SYNTH_SCRIPT) $(T6_TOP_SDC) tools/tools.mk FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/synth.v: $(T6_TOP_BUILD)/synth.stamp
	printf '%s\n' $(T6_TOP_RTL) > $(T6_TOP_BUILD)/rtl.f
	BUILD_DIR=$(T6_TOP_BUILD) TOP=rx_lane TAPS= SDC=$(T6_TOP_SDC) RTL_LIST=$(T6_TOP_BUILD)/rtl.f \
	  SYNTH_BLACKBOX=$(T6_BLOCK) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(T6_TOP_BUILD)/synth.log

# Tone lane block: floorplan, scan replacement and taps
.PHONY: t6-block-floorplan
t6-block-floorplan: $(T6_BLOCK_BUILD)/taps.odb

$(T6_BLOCK_BUILD)/floorplan.stamp: $(T6_BLOCK_BUILD)/synth.v flow/t6/block_floorplan.tcl flow/t6/block_settings.tcl $(SETTINGS) $(T6_BLOCK_SDC) FORCE
	$(call t6_stamp,$(T6_BLOCK_BUILD),)

$(T6_BLOCK_BUILD)/floorplan.odb: $(T6_BLOCK_BUILD)/floorplan.stamp
	BUILD_DIR=$(T6_BLOCK_BUILD) $(PNR) $(PNR_FLAGS) flow/t6/block_floorplan.tcl 2>&1 | tee $(T6_BLOCK_BUILD)/floorplan.log

$(T6_BLOCK_BUILD)/scan.stamp: $(T6_BLOCK_BUILD)/floorplan.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_BLOCK_BUILD),)

$(T6_BLOCK_BUILD)/scan.odb: $(T6_BLOCK_BUILD)/scan.stamp
	BUILD_DIR=$(T6_BLOCK_BUILD) $(PNR) $(PNR_FLAGS) flow/scan_replace.tcl 2>&1 | tee $(T6_BLOCK_BUILD)/scan.log

$(T6_BLOCK_BUILD)/taps.stamp: $(T6_BLOCK_BUILD)/scan.odb flow/taps.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_BLOCK_BUILD),)

$(T6_BLOCK_BUILD)/taps.odb: $(T6_BLOCK_BUILD)/taps.stamp
	BUILD_DIR=$(T6_BLOCK_BUILD) $(PNR) $(PNR_FLAGS) flow/taps.tcl 2>&1 | tee $(T6_BLOCK_BUILD)/taps.log

# Tone lane block from placement to its views
include flow/t6/block.mk

# Top: floorplan with the four tone lanes, scan replacement and taps. BLOCK_LEF may name an early
# abstract of the block, so that the top can be planned before the block is routed.
T6_TOP_ENV = BUILD_DIR=$(T6_TOP_BUILD) BLOCK_BUILD=$(T6_BLOCK_BUILD) $(if $(BLOCK_LEF),BLOCK_LEF=$(BLOCK_LEF))
T6_BLOCK_LEF_USED = $(or $(BLOCK_LEF),$(T6_BLOCK_BUILD)/views/rx_tone_lane.lef)
.PHONY: t6-top-floorplan
t6-top-floorplan: $(T6_TOP_BUILD)/taps.odb

$(T6_TOP_BUILD)/floorplan.stamp: $(T6_TOP_BUILD)/synth.v $(T6_BLOCK_LEF_USED) $(T6_BLOCK_BUILD)/outline.txt flow/t6/top_floorplan.tcl flow/t6/top_settings.tcl $(SETTINGS) $(T6_TOP_SDC) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/floorplan.odb: $(T6_TOP_BUILD)/floorplan.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/t6/top_floorplan.tcl 2>&1 | tee $(T6_TOP_BUILD)/floorplan.log

$(T6_TOP_BUILD)/scan.stamp: $(T6_TOP_BUILD)/floorplan.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/scan.odb: $(T6_TOP_BUILD)/scan.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/scan_replace.tcl 2>&1 | tee $(T6_TOP_BUILD)/scan.log

$(T6_TOP_BUILD)/taps.stamp: $(T6_TOP_BUILD)/scan.odb flow/taps.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/taps.odb: $(T6_TOP_BUILD)/taps.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/taps.tcl 2>&1 | tee $(T6_TOP_BUILD)/taps.log

# Top: grid and placement
.PHONY: t6-top-pdn t6-top-place
t6-top-pdn: $(T6_TOP_BUILD)/pdn.odb
t6-top-place: $(T6_TOP_BUILD)/placed.odb

$(T6_TOP_BUILD)/pdn.stamp: $(T6_TOP_BUILD)/taps.odb flow/t6/top_pdn.tcl flow/t6/top_settings.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/pdn.odb: $(T6_TOP_BUILD)/pdn.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/t6/top_pdn.tcl 2>&1 | tee $(T6_TOP_BUILD)/pdn.log

$(T6_TOP_BUILD)/place.stamp: $(T6_TOP_BUILD)/pdn.odb flow/t6/top_place.tcl flow/t6/top_scan_stitch.tcl flow/t6/top_spares.tcl flow/report_timing.tcl flow/t6/top_settings.tcl $(SETTINGS) $(T6_TOP_SDC) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/placed.odb: $(T6_TOP_BUILD)/place.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/t6/top_place.tcl 2>&1 | tee $(T6_TOP_BUILD)/place.log

$(T6_TOP_BUILD)/placed.def: $(T6_TOP_BUILD)/placed.odb

# Top: clock tree, routing, hold repair on the routed layout, and the final views with the lanes' layout
.PHONY: t6-top-cts t6-top-route t6-top-eco t6-top-gds t6-top
t6-top-cts: $(T6_TOP_BUILD)/cts.odb
t6-top-route: $(T6_TOP_BUILD)/routed.odb
t6-top-eco: $(T6_TOP_BUILD)/eco.odb
t6-top-gds: $(T6_TOP_BUILD)/final.gds
t6-top: t6-top-gds

T6_LANE_VIEWS = $(T6_BLOCK_BUILD)/views/rx_tone_lane_ss.lib $(T6_BLOCK_BUILD)/views/rx_tone_lane_ff.lib $(T6_BLOCK_BUILD)/views/clock_pins.txt

$(T6_TOP_BUILD)/cts.stamp: $(T6_TOP_BUILD)/placed.odb $(T6_LANE_VIEWS) flow/t6/top_cts.tcl flow/t6/top_scan_reorder.tcl flow/t6/top_clocks.tcl flow/clocks.tcl flow/report_corners.tcl flow/t6/top_settings.tcl $(SETTINGS) $(T6_TOP_SDC) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),CTS_ARGS=$(CTS_ARGS))

$(T6_TOP_BUILD)/cts.odb: $(T6_TOP_BUILD)/cts.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/t6/top_cts.tcl 2>&1 | tee $(T6_TOP_BUILD)/cts.log

$(T6_TOP_BUILD)/route.stamp: $(T6_TOP_BUILD)/cts.odb flow/t6/top_route.tcl flow/t6/top_clocks.tcl flow/clocks.tcl flow/report_corners.tcl $(ROUTE_HOOK) flow/t6/top_settings.tcl $(SETTINGS) $(T6_TOP_SDC) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/routed.odb: $(T6_TOP_BUILD)/route.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_ROUTE_FLAGS) flow/t6/top_route.tcl 2>&1 | tee $(T6_TOP_BUILD)/route.log

# Extract a routed DEF of the top as sign-off does: $(call t6_top_extract,NAME)
define t6_top_extract
	@echo "extract: $(1).def, log in $(T6_TOP_BUILD)/$(1)_extract.log"
	@$(T6_TOP_ENV) EXTRACT_DEF=$(T6_TOP_BUILD)/$(1).def EXTRACT_SPEF=$(T6_TOP_BUILD)/$(1).spef openroad -exit -no_splash -threads 4 \
	  flow/t6/top_extract.tcl > $(T6_TOP_BUILD)/$(1)_extract.log 2>&1 || { tail -20 $(T6_TOP_BUILD)/$(1)_extract.log; exit 1; }
endef

$(T6_TOP_BUILD)/eco.stamp: $(T6_TOP_BUILD)/routed.odb flow/t6/top_eco.tcl flow/t6/top_eco_setup.tcl flow/t6/top_extract.tcl flow/t6/top_clocks.tcl flow/clocks.tcl flow/report_corners.tcl $(T6_TOP_SDC) constraints/t6/rx_lane_t6_shift.sdc flow/t6/top_settings.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/eco.odb: $(T6_TOP_BUILD)/eco.stamp
	$(call t6_top_extract,routed)
	$(T6_TOP_ENV) ECO_MODE=func ECO_FROM=routed ECO_TO=eco_func $(PNR) $(PNR_ROUTE_FLAGS) flow/t6/top_eco.tcl 2>&1 | tee $(T6_TOP_BUILD)/eco_func.log
	$(call t6_top_extract,eco_func)
	$(T6_TOP_ENV) ECO_MODE=shift ECO_FROM=eco_func ECO_TO=eco $(PNR) $(PNR_ROUTE_FLAGS) flow/t6/top_eco.tcl 2>&1 | tee $(T6_TOP_BUILD)/eco.log
	$(call t6_top_extract,eco)
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/t6/top_eco_setup.tcl 2>&1 | tee $(T6_TOP_BUILD)/eco_setup.log

$(T6_TOP_BUILD)/gds.stamp: $(T6_TOP_BUILD)/eco.odb $(T6_BLOCK_BUILD)/final.gds flow/t6/top_final.tcl flow/gds.py flow/t6/top_settings.tcl $(SETTINGS) FORCE
	$(call t6_stamp,$(T6_TOP_BUILD),)

$(T6_TOP_BUILD)/final.gds: $(T6_TOP_BUILD)/gds.stamp
	$(T6_TOP_ENV) $(PNR) $(PNR_FLAGS) flow/t6/top_final.tcl 2>&1 | tee $(T6_TOP_BUILD)/final.log
	python3 flow/gds.py --platform $(PLATFORM_DIR) --def $(T6_TOP_BUILD)/final.def --work $(T6_TOP_BUILD)/gds --out $@ 2>&1 | tee $(T6_TOP_BUILD)/gds.log

$(T6_TOP_BUILD)/final.def $(T6_TOP_BUILD)/final.v: $(T6_TOP_BUILD)/final.gds

# Sign-off's function checks of each level on the RTL: lock, design files, the lane bench (which holds
# the four tone lanes) and mutants, each level's drawn from its own modules
.PHONY: t6-function t6-block-function t6-top-function t6-early t6-block-early t6-top-early
t6-function: t6-block-function t6-top-function
t6-block-function:
	signoff run signoff/$(T6_BLOCK).toml --only lock,design,bench,coverage,mutants --out build/signoff/t6_block_function -j 6
t6-top-function:
	signoff run signoff/$(T6_TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/t6_top_function -j 6

# Constraints and taps of each level by sign-off, on its placed layout
t6-early: t6-block-early t6-top-early
t6-block-early: $(T6_BLOCK_BUILD)/placed.def
	signoff run signoff/$(T6_BLOCK).toml --early $(T6_BLOCK_BUILD)/placed.def --out build/signoff/t6_block_early
t6-top-early: $(T6_TOP_BUILD)/placed.def
	signoff run signoff/$(T6_TOP).toml --early $(T6_TOP_BUILD)/placed.def --out build/signoff/t6_top_early

# Floorplan and scan checks of both levels
include flow/t6/checks.mk

# Scan shift through every chain of both levels
include flow/t6/scan.mk

# Routed checks of each level: wiring, supply pins, router markers, SLVT share and slack of both modes,
# with misses reported as open only where tb/pending lists them
T6_ROUTE_CHECK_BLOCK = CHECK_SETTINGS=flow/t6/block_settings.tcl CHECK_CLOCKS=flow/t6/block_corners.tcl \
  CHECK_NAME=$(T6_BLOCK) BUILD_DIR=$(T6_BLOCK_BUILD) CHECK_DB=$(T6_BLOCK_BUILD)/eco.odb CHECK_DRC=$(T6_BLOCK_BUILD)/eco_drc.rpt
T6_ROUTE_CHECK_TOP = CHECK_SETTINGS=flow/t6/top_settings.tcl CHECK_CLOCKS=flow/t6/top_clocks.tcl \
  CHECK_NAME=$(T6_TOP) BUILD_DIR=$(T6_TOP_BUILD) BLOCK_BUILD=$(T6_BLOCK_BUILD) CHECK_DB=$(T6_TOP_BUILD)/eco.odb \
  CHECK_DRC=$(T6_TOP_BUILD)/eco_drc.rpt
.PHONY: t6-check-route
t6-check-route: $(T6_BLOCK_BUILD)/eco.odb $(T6_TOP_BUILD)/eco.odb
	@failed=0; \
	for level in block top; do \
	  for mode in func shift; do \
	    items=slack; \
	    if [[ $$mode == func ]]; then items="wiring supply drc vt slack"; fi; \
	    if [[ $$level == block ]]; then settings="$(T6_ROUTE_CHECK_BLOCK)"; sdc=constraints/t6/rx_tone_lane_$$mode.sdc; log=$(T6_BLOCK_BUILD)/check_route_$$mode.log; \
	    else settings="$(T6_ROUTE_CHECK_TOP)"; sdc=constraints/t6/rx_lane_t6_$$mode.sdc; log=$(T6_TOP_BUILD)/check_route_$$mode.log; fi; \
	    echo "check_route: $$level, $$items in $$mode, log in $$log"; \
	    env $$settings CHECK_PENDING=tb/pending CHECK_MODE=$$mode CHECK_SDC=$$sdc CHECK_ITEMS="$$items" \
	      $(PNR) $(PNR_FLAGS) scripts/check_route.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^check_route|rror' $$log || true; \
	  done; \
	done; \
	exit $$failed

# Unit bench of the tone lane's host ports, with the request-flop copy that it must fail on
.PHONY: t6-unit
t6-unit:
	env -u BUILD_DIR bash tests/unit/run_tone_lane_host.sh

# Scan shift through every chain of both routed levels
.PHONY: t6-scan-shift-routed
t6-scan-shift-routed: $(T6_BLOCK_BUILD)/eco.odb $(T6_TOP_BUILD)/eco.odb $(T6_BLOCK_BUILD)/final.v $(T6_TOP_BUILD)/final.v
	$(MAKE) --no-print-directory t6-scan-shift T6_SCAN_TOP_DB=$(T6_TOP_BUILD)/eco.odb T6_SCAN_BLOCK_DB=$(T6_BLOCK_BUILD)/eco.odb \
	  T6_SCAN_TOP_NETLIST=$(T6_TOP_BUILD)/final.v T6_SCAN_BLOCK_NETLIST=$(T6_BLOCK_BUILD)/final.v T6_SCAN_DIR=$(T6)/scan_shift_routed

# Feed points of the top's supply bumps for sign-off's drop analysis, from its final DEF
.PHONY: t6-bump-sources
t6-bump-sources: $(T6_TOP_BUILD)/final.def
	python3 scripts/bump_sources.py --def $(T6_TOP_BUILD)/final.def --out signoff/rx_lane_t6_bumps.toml

# Flat timing across both levels and the trunk report
include flow/t6/flat.mk

# Pictures of both routed levels for the run records
.PHONY: t6-pictures
t6-pictures: $(T6_BLOCK_BUILD)/final.def $(T6_TOP_BUILD)/final.def
	BUILD_DIR=$(T6_BLOCK_BUILD) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 \
	  flow/t6/picture.tcl > $(T6_BLOCK_BUILD)/picture.log 2>&1 || { tail -5 $(T6_BLOCK_BUILD)/picture.log; exit 1; }
	BUILD_DIR=$(T6_TOP_BUILD) PICTURE_STAGE=final PICTURE_BLOCK_LEF=$(T6_BLOCK_BUILD)/views/rx_tone_lane.lef QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 4 flow/t6/picture.tcl > $(T6_TOP_BUILD)/picture.log 2>&1 || { tail -5 $(T6_TOP_BUILD)/picture.log; exit 1; }
	convert $(T6_BLOCK_BUILD)/final.png -resize 640x -colors 16 -set comment "generated by make t6-pictures from flow/t6/picture.tcl" PNG8:runs/t6_tone_lane.png
	convert $(T6_TOP_BUILD)/final.png -resize 640x -colors 16 -set comment "generated by make t6-pictures from flow/t6/picture.tcl" PNG8:runs/t6_top.png
