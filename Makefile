# Gwydir-RX lane: synthesis to GDS and sign-off

include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP := rx_lane
TAPS ?= 2
BUILD := build/rx_lane
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL := $(shell python3 scripts/rtl_files.py)
SDC := constraints/rx_lane_func.sdc
SETTINGS := flow/settings.tcl

# Speed grade, the rx_clk period in ps: 625 (1.6 GHz) or 680 (1.47 GHz). It sets the constraints of
# the layout and of sign-off, the design file that sign-off and the bench read, and the bench's period.
GRADE ?= 625
DESIGN_FILE := design_$(GRADE).json
export RX_PERIOD_PS := $(GRADE)

# Synthesis targets 680 ps in both grades. At 625 ps it added 6,048 cells and 457 inverters for a miss
# that its own estimate showed and placement did not, which breaks the ceilings of 146,000 placed cells
# and 22,965 inverters, while placement at 625 ps meets every register path on the 680 ps netlist.
SYNTH_PERIOD_PS := 680

export TOP TAPS PLATFORM_DIR
export BUILD_DIR := $(BUILD)
export SDC

.PHONY: all synth floorplan scan taps pdn place cts route eco gds trunk-report picture ir early check-floorplan check-route check-fails views views-check-fails clean FORCE

all: place picture ir

# Rewrite a stamp only when the content of its inputs changed, so that make rebuilds by content
define stamp
	@mkdir -p $(BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: $(RTL) $(SYNTH_SCRIPT) $(SDC) tools/tools.mk FORCE
	$(call stamp,TAPS=$(TAPS) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	printf '%s\n' $(RTL) > $(BUILD)/rtl.f
	RTL_LIST=$(BUILD)/rtl.f RX_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/synth.log

# Floorplan, scan replacement, taps and grid
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
taps: $(BUILD)/taps.odb
pdn: $(BUILD)/pdn.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,GRADE=$(GRADE))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR) $(PNR_FLAGS) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb flow/scan_replace.tcl $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(PNR) $(PNR_FLAGS) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/scan.log

$(BUILD)/taps.stamp: $(BUILD)/scan.odb flow/taps.tcl $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/taps.odb: $(BUILD)/taps.stamp
	$(PNR) $(PNR_FLAGS) flow/taps.tcl 2>&1 | tee $(BUILD)/taps.log

$(BUILD)/pdn.stamp: $(BUILD)/taps.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(PNR) $(PNR_FLAGS) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log

# Timing-driven placement with scan stitching
place: $(BUILD)/placed.odb

$(BUILD)/place.stamp: $(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report_timing.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,GRADE=$(GRADE))

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(PNR) $(PNR_FLAGS) flow/place.tcl 2>&1 | tee $(BUILD)/place.log

$(BUILD)/placed.def: $(BUILD)/placed.odb

# Clock tree with the rx_clk trunk, and repair at both corners
cts: $(BUILD)/cts.odb

$(BUILD)/cts.stamp: $(BUILD)/placed.odb flow/cts.tcl flow/scan_reorder.tcl flow/clocks.tcl flow/report_corners.tcl $(SETTINGS) $(SDC) FORCE
	$(call stamp,CTS_ARGS=$(CTS_ARGS) GRADE=$(GRADE))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(PNR) $(PNR_FLAGS) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log

# Global and detailed routing, antenna repair and fill
route: $(BUILD)/routed.odb

$(BUILD)/route.stamp: $(BUILD)/cts.odb flow/route.tcl flow/clocks.tcl flow/report_corners.tcl $(ROUTE_HOOK) $(SETTINGS) $(SDC) FORCE
	$(call stamp,GRADE=$(GRADE))

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	$(PNR) $(PNR_ROUTE_FLAGS) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

$(BUILD)/routed.def: $(BUILD)/routed.odb

# Hold repair of both modes on the routed layout
eco: $(BUILD)/eco.odb

$(BUILD)/eco.stamp: $(BUILD)/routed.odb flow/eco.tcl flow/eco_setup.tcl flow/extract.tcl flow/clocks.tcl flow/report_corners.tcl $(SDC) constraints/rx_lane_shift.sdc $(SETTINGS) FORCE
	$(call stamp,GRADE=$(GRADE))

# Extract a routed DEF with OpenROAD's extractor, as sign-off does: $(call extract,NAME)
define extract
	@echo "extract: $(1).def, log in $(BUILD)/$(1)_extract.log"
	@EXTRACT_DEF=$(BUILD)/$(1).def EXTRACT_SPEF=$(BUILD)/$(1).spef openroad -exit -no_splash -threads 4 flow/extract.tcl \
	  > $(BUILD)/$(1)_extract.log 2>&1 || { tail -20 $(BUILD)/$(1)_extract.log; exit 1; }
endef

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call extract,routed)
	ECO_MODE=func ECO_FROM=routed ECO_TO=eco_func $(PNR) $(PNR_ROUTE_FLAGS) flow/eco.tcl 2>&1 | tee $(BUILD)/eco_func.log
	$(call extract,eco_func)
	ECO_MODE=shift ECO_FROM=eco_func ECO_TO=eco $(PNR) $(PNR_ROUTE_FLAGS) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	$(call extract,eco)
	$(PNR) $(PNR_FLAGS) flow/eco_setup.tcl 2>&1 | tee $(BUILD)/eco_setup.log

# Final DEF, netlist and the merged GDS
gds: $(BUILD)/final.gds

$(BUILD)/gds.stamp: $(BUILD)/eco.odb flow/final.tcl flow/gds.py $(SETTINGS) FORCE
	$(call stamp)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(PNR) $(PNR_FLAGS) flow/final.tcl 2>&1 | tee $(BUILD)/final.log
	python3 flow/gds.py --platform $(PLATFORM_DIR) --def $(BUILD)/final.def --work $(BUILD)/gds --out $@ 2>&1 | tee $(BUILD)/gds.log

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds

# Insertion, skew and gating of rx_clk on the routed and extracted database
trunk-report: $(BUILD)/eco.odb
	TRUNK_DB=$(BUILD)/eco.odb $(PNR) $(PNR_FLAGS) scripts/trunk_report.tcl 2>&1 | tee $(BUILD)/trunk_report.log

# Hold cells by class after each stage that adds them, and the ceiling of the specification's release 1.2
# on the last
HOLD_MAX ?= 2200
.PHONY: hold-classes
hold-classes: $(BUILD)/eco.odb
	@for stage in cts routed eco_func eco; do \
	  ceiling=""; \
	  if [[ $$stage == eco ]]; then ceiling="HOLD_MAX=$(HOLD_MAX) HOLD_PENDING=tb/pending"; fi; \
	  env $$ceiling HOLD_DB=$(BUILD)/$$stage.odb $(PNR) $(PNR_FLAGS) scripts/hold_classes.tcl > $(BUILD)/hold_classes_$$stage.log 2>&1 \
	    || { grep -E '^hold_classes|rror' $(BUILD)/hold_classes_$$stage.log; exit 1; }; \
	  grep '^hold_classes' $(BUILD)/hold_classes_$$stage.log; \
	done

# Cells by class and unit in the synthesized and the routed netlists, and the inverter ceiling at synthesis
MAX_INVERTERS ?= 22965
.PHONY: area-classes area-classes-fails
area-classes: $(BUILD)/synth.v $(BUILD)/final.v
	python3 scripts/area_classes.py --netlist "synthesized=$(BUILD)/synth.v" --netlist "routed=$(BUILD)/final.v" \
	  --max-inverters synthesized=$(MAX_INVERTERS) --pending tb/pending --out $(BUILD)/area_classes.txt

# The class count on its bad inputs
area-classes-fails:
	bash tests/area_classes_fails.sh

# Register paths of rx_clk within 20 ps of failing at placement, by unit and class
.PHONY: path-classes
path-classes: $(BUILD)/placed.odb
	PATH_STAGE=placed PATH_REPORT=$(BUILD)/path_classes.json $(PNR) $(PNR_FLAGS) scripts/path_classes.tcl \
	  > $(BUILD)/path_classes.log 2>&1 || { grep -E '^path_classes|rror' $(BUILD)/path_classes.log; exit 1; }
	python3 scripts/path_classes.py $(BUILD)/path_classes.json | tee $(BUILD)/path_classes.txt

# Picture of the placed layout
picture: runs/placed.png

$(BUILD)/picture.stamp: $(BUILD)/placed.def flow/picture.tcl FORCE
	$(call stamp)

runs/placed.png: $(BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log
	convert $(BUILD)/placed.png -resize 640x -colors 16 -set comment "generated by make picture from flow/picture.tcl" PNG8:$@

# Picture of the final routed layout
.PHONY: routed-picture
routed-picture: runs/routed.png

$(BUILD)/routed_picture.stamp: $(BUILD)/final.def flow/picture.tcl FORCE
	$(call stamp)

runs/routed.png: $(BUILD)/routed_picture.stamp
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl 2>&1 \
	  | tee $(BUILD)/routed_picture.log
	convert $(BUILD)/final.png -resize 640x -colors 16 -set comment "generated by make routed-picture from flow/picture.tcl" PNG8:$@

# Static drop at the bumps
ir: runs/ir_placed.txt

$(BUILD)/ir.stamp: $(BUILD)/placed.odb flow/ir.tcl $(SETTINGS) FORCE
	$(call stamp)

runs/ir_placed.txt: $(BUILD)/ir.stamp
	$(PNR) $(PNR_FLAGS) flow/ir.tcl 2>&1 | tee $(BUILD)/ir.log
	{ echo "# generated by make ir from flow/ir.tcl"; echo "power logic_mw memory_mw net worst_drop_mv worst_drop_pct"; cat $(BUILD)/ir.txt; } > $@

# Constraints and taps by sign-off, before routing
early: $(BUILD)/placed.def
	@test -f signoff/rx_lane.toml || { echo "early: signoff/rx_lane.toml is missing"; exit 1; }
	@test -f $(DESIGN_FILE) || { echo "early: $(DESIGN_FILE), which the sign-off configuration reads, is missing"; exit 1; }
	signoff run signoff/rx_lane.toml -D grade=$(GRADE) --early $(BUILD)/placed.def

# Floorplan, scan and constraint checks of the flow's own
check-floorplan: $(BUILD)/scan.odb $(BUILD)/placed.odb
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/scan.odb CHECK_MODE=func $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(BUILD)/placed.odb CHECK_MODE=func $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(BUILD)/placed.odb CHECK_MODE=shift $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# Routed layout checks: wiring, supply pins, rule markers, SLVT share and slack of both modes, then the
# floorplan check and the trunk report on the routed wires
# Run the routed checks on a database: $(call check_route,DATABASE,DRC REPORT,LOG FOLDER,FLOORPLAN CHECK SETTINGS)
define check_route
	@failed=0; \
	for mode in func shift; do \
	  items=slack; \
	  if [[ $$mode == func ]]; then items="wiring supply drc vt slack"; fi; \
	  echo "check_route: $$items in $$mode, log in $(3)/check_route_$$mode.log"; \
	  CHECK_DB=$(1) CHECK_DRC=$(2) CHECK_PENDING=tb/pending CHECK_MODE=$$mode CHECK_ITEMS="$$items" $(PNR) $(PNR_FLAGS) scripts/check_route.tcl \
	    > $(3)/check_route_$$mode.log 2>&1 || failed=1; \
	  grep -E '^check_route|rror' $(3)/check_route_$$mode.log || true; \
	  echo "check: routed layout in $$mode, log in $(3)/check_floorplan_routed_$$mode.log"; \
	  $(4) CHECK_STAGE=routed CHECK_DB=$(1) CHECK_MODE=$$mode $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
	    > $(3)/check_floorplan_routed_$$mode.log 2>&1 || failed=1; \
	  grep -E '^check|rror' $(3)/check_floorplan_routed_$$mode.log || true; \
	done; \
	echo "trunk_report: routed wires, log in $(3)/trunk_report_routed.log"; \
	TRUNK_DB=$(1) TRUNK_REPORT=$(3)/trunk_report_routed.txt $(PNR) $(PNR_FLAGS) scripts/trunk_report.tcl \
	  > $(3)/trunk_report_routed.log 2>&1 || failed=1; \
	grep -E '^trunk_report|rror' $(3)/trunk_report_routed.log || true; \
	exit $$failed
endef

check-route: $(BUILD)/eco.odb
	$(call check_route,$(BUILD)/eco.odb,$(BUILD)/eco_drc.rpt,$(BUILD),)

# Every layout check on its bad input, made from copies of the good layout
check-fails: $(BUILD)/routed.odb $(BUILD)/scan.odb
	PNR="$(PNR) $(PNR_FLAGS)" bash tests/check_fails.sh

clean:
	rm -rf $(BUILD)

FORCE:

# Unit benches of the RTL and of the reference model
UNIT_BENCHES := model fft input_packer tone_lane host fifo_reset butterfly square tone_lane_host

.PHONY: unit unit-mutants bench function ci
unit:
	@for bench in $(UNIT_BENCHES); do \
	  echo "== unit bench $$bench"; \
	  env -u BUILD_DIR bash tests/unit/run_$$bench.sh || exit 1; \
	done

# Unit benches on the mutants in tests/cases that the lane bench cannot kill. Each bench must pass
# on the RTL and fail with its expected check on a patched copy. MUTANTS may name some of them.
MUTANTS ?=
unit-mutants:
	env -u BUILD_DIR bash tests/unit/run_mutants.sh $(MUTANTS)

# The lane bench on its own, with a line a run
bench:
	GRADE=$(GRADE) bash tests/run_bench.sh

# The bench on the netlists of the last whole sign-off run, from 20 random starts beyond its three
GATESIM_DIR ?= build/signoff/rx_lane/gatesim
.PHONY: gatesim-starts gatesim-starts-fails
gatesim-starts:
	bash scripts/gatesim_starts.sh $(GATESIM_DIR) build/gatesim_starts 4 23 8

# The start runner on its bad inputs
gatesim-starts-fails:
	bash tests/gatesim_starts_fails.sh

# The clean-link run at another tap count, on the RTL and on the fault that rounds the LMS steps down
LINK_TAPS ?= 7
.PHONY: link-taps
link-taps:
	bash tests/run_link_taps.sh $(LINK_TAPS)
	bash tests/run_link_taps.sh $(LINK_TAPS) tests/cases/fault_lms_round_down.patch

# Sign-off's function checks on the RTL
FUNCTION_JOBS ?= 8
function:
	signoff run signoff/rx_lane.toml -D grade=$(GRADE) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FUNCTION_JOBS)

# Feed points of the supply bumps for sign-off's drop analysis, from the final DEF
.PHONY: bump-sources
bump-sources: $(BUILD)/final.def
	python3 scripts/bump_sources.py --def $(BUILD)/final.def --out signoff/rx_lane_bumps.toml

# Proofs that two surviving mutants change no output of their unit
.PHONY: mutant-proofs
mutant-proofs:
	bash tests/formal/run_mutant_proofs.sh

# The same without the ten-minute slicer proof, for continuous integration
.PHONY: mutant-proofs-quick
mutant-proofs-quick:
	SKIP_SLICER_PROOF=1 bash tests/formal/run_mutant_proofs.sh

# Every stage to GDS, then the whole sign-off run with the release bars, the other grade and the
# project's own checks on the layout. The verdict is the run's last line, and each check below must pass too.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-other-grade
signoff: gds
	@status=0; \
	signoff run signoff/rx_lane.toml -D grade=$(GRADE) -j 4 --release $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-other-grade check-route scan-shift-routed reset-check equivalence hold-classes area-classes \
	  mutant-proofs unit-mutants gatesim-starts link-taps || status=1; \
	exit $$status

# Timing, power and drop of the same layout at the other grade, in a folder of its own. An --only run
# ends in SIGNOFF PARTIAL when its checks pass, so the target also fails on any failed check.
OTHER_GRADE := $(if $(filter 625,$(GRADE)),680,625)
OTHER_OUT := build/signoff/rx_lane_$(OTHER_GRADE)
signoff-other-grade: gds
	@mkdir -p $(OTHER_OUT)
	signoff run signoff/rx_lane.toml -D grade=$(OTHER_GRADE) -j 4 --only timing,power,ir --out $(OTHER_OUT) \
	  2>&1 | tee build/signoff_other_grade.log
	@grep -q '^SIGNOFF PARTIAL' build/signoff_other_grade.log \
	  || { echo "signoff-other-grade: FAIL the run at $(OTHER_GRADE) ps did not end in SIGNOFF PARTIAL"; exit 1; }
	@if grep -qE '^(FAIL|ERROR)' build/signoff_other_grade.log; then \
	  echo "signoff-other-grade: FAIL checks failed at $(OTHER_GRADE) ps"; exit 1; fi
	@echo "signoff-other-grade: PASS timing, power and ir at $(OTHER_GRADE) ps"

# The design file of each grade against its source, and the comparison on a bad input
.PHONY: design-grades
design-grades:
	python3 scripts/design_grade.py --grade 680 --check
	bash tests/design_grade_fails.sh

# What continuous integration runs on every landing, in four groups that .ci/run starts side by side:
# the two-tap lane's function checks with coverage and mutants, its flow at full size through detailed
# routing with the checks on each stage, and the same two for both levels of the six-tap lane.
.PHONY: ci ci-lane-function ci-lane-layout ci-t6-function ci-t6-layout
ci: ci-lane-function ci-lane-layout ci-t6-function ci-t6-layout

ci-lane-function: design-grades area-classes-fails gatesim-starts-fails mutant-proofs-quick
	$(MAKE) --no-print-directory function FUNCTION_JOBS=4
	$(MAKE) --no-print-directory unit

ci-lane-layout:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory -j 4 ir check-floorplan scan-shift early
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory -j 4 scan-shift-routed check-route equivalence area-classes
	$(MAKE) --no-print-directory check-fails

ci-t6-function: t6-design-files t6-unit t6-function

ci-t6-layout:
	$(MAKE) --no-print-directory t6-block
	$(MAKE) --no-print-directory -j 3 t6-block-early t6-block-equivalence t6-top-gds
	$(MAKE) --no-print-directory -j 5 t6-top-early t6-top-equivalence t6-check-floorplan t6-check-route t6-scan-shift-routed
	$(MAKE) --no-print-directory -j 2 t6-check-fails t6-scan-shift-fails

# Scan shift of the stitched netlist, and the four-state reset check
DFT := build/dft
SCAN_DB ?= $(BUILD)/placed.odb
SCAN_DIR ?= $(DFT)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/netlist.v

.PHONY: scan-shift scan-shift-routed reset-check

# Trace the chains of a database and shift through them in the simulator: $(call scan_shift,DATABASE,NETLIST,FOLDER)
define scan_shift
	@mkdir -p $(3)
	@echo "scan_chains: tracing $(1), log in $(3)/chains.log"
	@SCAN_DB=$(1) SCAN_DIR=$(3) $(PNR) $(PNR_FLAGS) scripts/scan_chains.tcl > $(3)/chains.log 2>&1 \
	  || { grep -E '^scan_chains|rror' $(3)/chains.log; exit 1; }
	@grep '^scan_chains' $(3)/chains.log
	python3 scripts/scan_shift.py prepare --chains $(3)/chains.txt --netlist $(2) --out $(3)
	@echo "scan_shift: simulating, log in $(3)/sim.log"
	@rm -f $(3)/trace.txt
	@start=$$(date +%s); \
	$(call SIM_RUN,$(3)/files.f,scan_shift_tb,1) $(SIM_GATE_FLAGS) > $(3)/sim.log 2>&1 \
	  || { tail -20 $(3)/sim.log; exit 1; }; \
	grep '^scan_shift_tb' $(3)/sim.log; \
	echo "scan_shift: simulation took $$(( $$(date +%s) - start )) s"
	python3 scripts/scan_shift.py check --chains $(3)/chains.txt --out $(3)
endef

scan-shift: $(SCAN_DB)
	$(call scan_shift,$(SCAN_DB),$(SCAN_NETLIST),$(SCAN_DIR))

# The same on the final netlist, with the chains traced on the routed layout
scan-shift-routed: $(BUILD)/eco.odb $(BUILD)/final.v
	$(call scan_shift,$(BUILD)/eco.odb,$(BUILD)/final.v,$(DFT)/scan_routed)

RESET_OVERRIDE ?=
RESET_RUNS ?= rtl netlist

RESET_RTL ?= $(RTL)
RESET_NETLIST ?= $(BUILD)/synth.v
RESET_DIR ?= $(DFT)/reset
# A run takes seconds; one that waits for ever on a bus that never answers fails at this bound
RESET_TIMEOUT_S ?= 900

reset-check: $(BUILD)/synth.v
	@$(MAKE) --no-print-directory reset-check-run

.PHONY: reset-check-run
reset-check-run:
	@mkdir -p $(RESET_DIR)
	python3 scripts/reset_check.py --rtl "$(RESET_RTL)" --override "$(RESET_OVERRIDE)" --netlist $(RESET_NETLIST) --out $(RESET_DIR)
	@failed=0; \
	for run in $(RESET_RUNS); do \
	  echo "reset_check: simulating the $$run, log in $(RESET_DIR)/$$run.log"; \
	  flags=""; \
	  if [[ $$run == netlist ]]; then flags="$(SIM_GATE_FLAGS)"; fi; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(RESET_TIMEOUT_S) $(call SIM_RUN,$(RESET_DIR)/$$run.f,reset_check_tb,1) $$flags +taps=$(TAPS) > $(RESET_DIR)/$$run.log 2>&1 || status=$$?; \
	  if [[ $$status -eq 124 ]]; then echo "reset_check: $$run timed out after $(RESET_TIMEOUT_S) s"; fi; \
	  grep -E '^reset_check|rror' $(RESET_DIR)/$$run.log | head -60 || true; \
	  if [[ $$status -ne 0 ]] || ! grep -q '^reset_check: PASS' $(RESET_DIR)/$$run.log; then \
	    echo "reset_check: FAIL $$run (exit $$status)"; \
	    failed=1; \
	  fi; \
	  echo "reset_check: $$run took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$failed

# Equivalence of the routed netlist with the RTL
include tools/equivalence.mk

# Hand-off views of the final layout, each read back by the timer or the layout tool
VIEWS_BUILD := $(BUILD)
VIEWS := build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_FROM := $(VIEWS_BUILD)/eco.odb $(VIEWS_BUILD)/final.def $(VIEWS_BUILD)/final.v $(VIEWS_BUILD)/final.gds
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Largest difference between the Liberty model and flat timing, in ps. Table interpolation alone parts
# them by under half a picosecond, while a lost derate, a port driver in the arcs or a view of the wrong
# corner moves an arc by 20 ps or more
VIEWS_TOLERANCE := 3

# Run a step with its log, showing its own lines: $(call views_step,NAME,COMMAND)
define views_step
	@echo "views: $(1), log in $(VIEWS_LOGS)/$(1).log"
	@BUILD_DIR=$(VIEWS_BUILD) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
	  || { grep -E '^(views|check_views|trunk_report)|rror' $(VIEWS_LOGS)/$(1).log | tail -30; echo "views: FAIL $(1)"; exit 1; }
	@grep -E '^(views|check_views|trunk_report)' $(VIEWS_LOGS)/$(1).log || true
endef

# Time the model against flat timing at a corner: $(call views_timing,CORNER)
define views_timing
	$(call views_step,timing_flat_$(1),VIEWS_SIDE=flat VIEWS_CORNER=$(1) VIEWS_SDC=$(VIEWS_WORK)/rx_lane_func_model.sdc \
	  VIEWS_DB=$(VIEWS_BUILD)/eco.odb VIEWS_FIGURES=$(VIEWS_WORK)/flat_$(1).txt $(PNR) $(PNR_FLAGS) scripts/check_views_timing.tcl)
	$(call views_step,timing_model_$(1),VIEWS_SIDE=model VIEWS_CORNER=$(1) VIEWS_SDC=$(VIEWS_WORK)/rx_lane_func_model.sdc \
	  VIEWS_LIB=$(VIEWS)/rx_lane_$(1).lib VIEWS_FIGURES=$(VIEWS_WORK)/model_$(1).txt $(PNR) $(PNR_FLAGS) scripts/check_views_timing.tcl)
	$(call views_step,compare_$(1),python3 scripts/check_views_compare.py --corner $(1) --tolerance $(VIEWS_TOLERANCE) \
	  --flat $(VIEWS_WORK)/flat_$(1).txt --model $(VIEWS_WORK)/model_$(1).txt)
endef

# Read a mode's constraints with the netlist, first the source, then the written file: $(call views_sdc,MODE)
define views_sdc
	$(call views_step,check_sdc_$(1)_source,VIEWS_DIR=$(VIEWS) CHECK_VIEW=sdc CHECK_MODE=$(1) CHECK_SDC=constraints/rx_lane_$(1).sdc \
	  CHECK_REPORT=$(VIEWS_WORK)/check_setup_$(1)_source.txt $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_sdc_$(1),VIEWS_DIR=$(VIEWS) CHECK_VIEW=sdc CHECK_MODE=$(1) CHECK_SDC=$(VIEWS)/rx_lane_$(1).sdc \
	  CHECK_REPORT=$(VIEWS_WORK)/check_setup_$(1).txt CHECK_SOURCE_REPORT=$(VIEWS_WORK)/check_setup_$(1)_source.txt \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
endef

# The flow runs only where a final file is missing, so that a finished layout is taken as it stands
views: gds
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@date +%s > $(VIEWS_WORK)/start
	$(call views_step,physical,VIEWS_DIR=$(VIEWS) $(PNR) $(PNR_FLAGS) flow/views/physical.tcl)
	$(call views_step,corner_ss,VIEWS_DIR=$(VIEWS) VIEWS_CORNER=ss $(PNR) $(PNR_FLAGS) flow/views/corner.tcl)
	$(call views_step,corner_ff,VIEWS_DIR=$(VIEWS) VIEWS_CORNER=ff $(PNR) $(PNR_FLAGS) flow/views/corner.tcl)
	$(call views_step,sdc_func,VIEWS_DIR=$(VIEWS) VIEWS_MODE=func $(PNR) $(PNR_FLAGS) flow/views/sdc.tcl)
	$(call views_step,sdc_shift,VIEWS_DIR=$(VIEWS) VIEWS_MODE=shift $(PNR) $(PNR_FLAGS) flow/views/sdc.tcl)
	@cp $(VIEWS_BUILD)/final.gds $(VIEWS)/rx_lane.gds
	@echo "views: copied $(VIEWS_BUILD)/final.gds, the merged layout of sign-off, to $(VIEWS)/rx_lane.gds"
	$(call views_step,compare_spef,python3 scripts/check_views_spef.py $(VIEWS)/rx_lane_ss.spef $(VIEWS)/rx_lane_ff.spef)
	$(call views_step,check_gds,$(VIEWS_PYTHON) scripts/check_views_gds.py --gds $(VIEWS)/rx_lane.gds --top $(TOP) \
	  --die "$$(sed -n 's/^die {\(.*\)}$$/\1/p' $(VIEWS_WORK)/layout.txt)")
	$(call views_step,check_netlist,VIEWS_DIR=$(VIEWS) CHECK_VIEW=netlist CHECK_NETLIST=$(VIEWS)/rx_lane.v CHECK_SUPPLIES=0 \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_netlist_pg,VIEWS_DIR=$(VIEWS) CHECK_VIEW=netlist CHECK_NETLIST=$(VIEWS)/rx_lane_pg.v CHECK_SUPPLIES=1 \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_lef,VIEWS_DIR=$(VIEWS) CHECK_VIEW=lef $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_liberty_ss,VIEWS_DIR=$(VIEWS) CHECK_VIEW=liberty CHECK_LIB=$(VIEWS)/rx_lane_ss.lib \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_liberty_ff,VIEWS_DIR=$(VIEWS) CHECK_VIEW=liberty CHECK_LIB=$(VIEWS)/rx_lane_ff.lib \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_spef_ss,VIEWS_DIR=$(VIEWS) CHECK_VIEW=spef CHECK_CORNER=ss CHECK_SPEF=$(VIEWS)/rx_lane_ss.spef \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_step,check_spef_ff,VIEWS_DIR=$(VIEWS) CHECK_VIEW=spef CHECK_CORNER=ff CHECK_SPEF=$(VIEWS)/rx_lane_ff.spef \
	  $(PNR) $(PNR_FLAGS) scripts/check_views.tcl)
	$(call views_sdc,func)
	$(call views_sdc,shift)
	$(call views_step,trunk_report,TRUNK_DB=$(VIEWS_BUILD)/eco.odb TRUNK_REPORT=$(VIEWS)/trunk_report.txt \
	  $(PNR) $(PNR_FLAGS) scripts/trunk_report.tcl)
	$(call views_timing,ss)
	$(call views_timing,ff)
	@for view in $(VIEWS)/rx_lane* $(VIEWS)/trunk_report.txt; do \
	  printf 'views: %-28s %12d bytes\n' $$(basename $$view) $$(stat -c %s $$view); \
	done
	@echo "views: PASS, every view read back, in $$(( $$(date +%s) - $$(cat $(VIEWS_WORK)/start) )) s"

# The model check on a Liberty file with one arc shifted, and each read-back on its bad input
VIEWS_CASES_FROM := $(VIEWS)/rx_lane_ss.lib $(VIEWS)/rx_lane_ss.spef $(VIEWS_WORK)/flat_ss.txt
views-check-fails: $(if $(filter-out $(wildcard $(VIEWS_CASES_FROM)),$(VIEWS_CASES_FROM)),views)
	PNR="$(PNR) $(PNR_FLAGS)" VIEWS_DIR=$(VIEWS) VIEWS_PYTHON=$(VIEWS_PYTHON) VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	  bash scripts/check_views_fails.sh

# The six-tap lane in two levels
include flow/t6/t6.mk
