# Equivalence of the routed netlist with the RTL

LEC := eqcheck
LEC_JOB := python3 tools/eqcheck_job.py
LEC_THREADS := 4

# A pass takes about a minute, so five minutes leave room for a loaded machine
LEC_WALL_S := 300
LEC_MEMORY_GB := 8

# Netlist under test, and an optional sed file that makes a faulty copy of it
LEC_NETLIST ?= $(BUILD)/final.v
LEC_CASE ?=
LEC_DIR = $(BUILD)/equivalence$(if $(LEC_CASE),_case)

LEC_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEC_LIBS = $(foreach vt,LVT SLVT, \
  $(LEC_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LEC_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LEC_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LEC_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LEC_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x21,$(LEC_LIB_DIR)/$(macro).lib)

LEC_CLOCKS := rx_clk host_clk hclk scan_clk
LEC_CONSTANTS := scan_en=0 scan_mode=0
LEC_SCAN_OUTPUTS := scan_out

.PHONY: equivalence

# Inner stages of synthesis, which guide the search
$(BUILD)/stages/ladder.txt: $(BUILD)/synth.v
	@test -f $@ || { echo "equivalence: $@ is missing; synthesis writes it with the netlist"; exit 1; }

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input one level down. timeout stops it two minutes past its own budget.
equivalence: $(LEC_NETLIST) $(BUILD)/stages/ladder.txt $(RTL) $(LEC_CASE)
	@$(MAKE) --no-print-directory equivalence-run

# The proof itself, on inputs that exist already
LEC_RTL ?= $(RTL)
LEC_HINTS ?= $(BUILD)/stages
.PHONY: equivalence-run
equivalence-run:
	@mkdir -p $(LEC_DIR)/in
	@rm -f $(LEC_DIR)/in/* $(LEC_DIR)/job.yaml $(LEC_DIR)/report.json $(LEC_DIR)/eqcheck.log $(LEC_DIR)/difference.vcd
	@echo "equivalence: writing the reference from the RTL, log in $(LEC_DIR)/ref.log"
	$(SYNTH) ref --top $(TOP) -G TAPS=$(TAPS) $(addprefix --lib ,$(LEC_LIBS)) \
	  $(addprefix --remove-port ,$(LEC_SCAN_OUTPUTS)) --threads $(LEC_THREADS) \
	  --findings $(LEC_DIR)/in/ref.findings -o $(LEC_DIR)/in/ref.v $(LEC_RTL) > $(LEC_DIR)/ref.log 2>&1 \
	  || { tail -20 $(LEC_DIR)/ref.log; exit 1; }
ifneq ($(LEC_CASE),)
	@echo "equivalence: applying $(LEC_CASE) to $(LEC_NETLIST)"
	sed -f $(LEC_CASE) $(LEC_NETLIST) > $(LEC_DIR)/in/case.v
	@if cmp -s $(LEC_NETLIST) $(LEC_DIR)/in/case.v; then echo "equivalence: $(LEC_CASE) changed nothing"; exit 1; fi
	$(LEC_JOB) strip --top $(TOP) $(addprefix --remove-port ,$(LEC_SCAN_OUTPUTS)) --out $(LEC_DIR)/in/net.v $(LEC_DIR)/in/case.v
else
	$(LEC_JOB) strip --top $(TOP) $(addprefix --remove-port ,$(LEC_SCAN_OUTPUTS)) --out $(LEC_DIR)/in/net.v $(LEC_NETLIST)
endif
	$(LEC_JOB) job --top $(TOP) --golden in/ref.v --candidate in/net.v --boxes in/ref.v.boxes \
	  $(addprefix --lib ,$(LEC_LIBS)) $(addprefix --clock ,$(LEC_CLOCKS)) $(addprefix --constant ,$(LEC_CONSTANTS)) \
	  --hints $$(realpath $(LEC_HINTS)) --threads $(LEC_THREADS) --wall $(LEC_WALL_S) --memory $(LEC_MEMORY_GB) \
	  --out $(LEC_DIR)/job.yaml
	@echo "equivalence: proving $(if $(LEC_CASE),the copy of $(LEC_NETLIST) after $(LEC_CASE),$(LEC_NETLIST)) against the RTL, log in $(LEC_DIR)/run.log"
	@status=0; \
	(cd $$(realpath $(LEC_DIR)) && timeout $$(( $(LEC_WALL_S) + 120 )) $(LEC) --config job.yaml > run.log 2>&1) || status=$$?; \
	$(LEC_JOB) verdict --report $(LEC_DIR)/report.json --log $(LEC_DIR)/run.log --status $$status

# The six-tap lane, one level at a time
include tools/equivalence_t6.mk
