# Floorplan, scan and constraint checks of the six-tap lane, both levels

T6_BLOCK_CHAINS := $(T6_BLOCK_BUILD)/scan_chains.txt
T6_CHECK_ENV = BLOCK_BUILD=$(T6_BLOCK_BUILD) CHECK_OUTLINE=$(T6_BLOCK_BUILD)/outline.txt CHECK_BLOCK_CHAINS=$(T6_BLOCK_CHAINS)
T6_CHECK_RUNS := block:floorplan:func:scan block:placed:func:placed block:placed:shift:placed \
  top:floorplan:func:scan top:placed:func:placed top:placed:shift:placed

.PHONY: t6-check-floorplan t6-check-fails

# Check each level at the floorplan and placed stages, each run with its log, and fail at the end if
# any run failed or stopped short of its summary. The block's placed run records its chain lengths
# first, which the top's placed runs count into each top chain.
t6-check-floorplan: $(T6_BLOCK_BUILD)/scan.odb $(T6_BLOCK_BUILD)/placed.odb $(T6_TOP_BUILD)/scan.odb $(T6_TOP_BUILD)/placed.odb
	@failed=0; \
	for run in $(T6_CHECK_RUNS); do \
	  IFS=: read -r level stage mode database <<< "$$run"; \
	  build=$(T6_BLOCK_BUILD); \
	  if [[ $$level == top ]]; then build=$(T6_TOP_BUILD); fi; \
	  chains_out=""; \
	  if [[ $$level == block && $$stage == placed && $$mode == func ]]; then chains_out=CHECK_CHAINS_OUT=$(T6_BLOCK_CHAINS); fi; \
	  log=$$build/check_floorplan_$${stage}_$$mode.log; \
	  echo "check: $$level at the $$stage stage in $$mode, log in $$log"; \
	  env $(T6_CHECK_ENV) BUILD_DIR=$$build $$chains_out CHECK_LEVEL=$$level CHECK_STAGE=$$stage CHECK_MODE=$$mode \
	    CHECK_DB=$$build/$$database.odb $(PNR) $(PNR_FLAGS) scripts/check_floorplan_t6.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^check|rror' $$log || true; \
	  grep -qE '^check: [0-9]+ passed, 0 failed$$' $$log || failed=1; \
	done; \
	exit $$failed

# Each item of the check on its bad input, made from copies of the layouts and settings
t6-check-fails: $(T6_BLOCK_BUILD)/scan.odb $(T6_BLOCK_BUILD)/placed.odb $(T6_TOP_BUILD)/scan.odb $(T6_TOP_BUILD)/placed.odb \
  $(T6_TOP_BUILD)/eco.odb
	PNR="$(PNR) $(PNR_FLAGS)" BLOCK_BUILD=$(T6_BLOCK_BUILD) TOP_BUILD=$(T6_TOP_BUILD) CASES_DIR=$(T6)/check_cases \
	  bash tests/check_fails_t6.sh
