# ============================================================================
# tools.mk : tool commands and the rules that run them
# ============================================================================

# ----------------------------------------------------------------------------
# Settings used by the rest of the project
# ----------------------------------------------------------------------------
# SYNTH_NETLIST     netlist from synthesis, read by the layout flow
# SYNTH_SDC         functional constraints written beside it
# PNR               command that runs one layout stage script
# PNR_THREADS       threads of each layout stage
# SIM               simulator for the testbench (four-state)
# SIM_VERILATOR     second simulator, as sign-off runs the testbench
# RTL_FILES         sources of torus_router, from design.json
# ASAP7_LIBS        slow-corner Liberty files, bank last

THREADS           ?= 8

SYNTH_DIR         ?= build/synth
SYNTH_NETLIST     ?= $(SYNTH_DIR)/torus_router.v
SYNTH_SDC         ?= $(SYNTH_DIR)/torus_router.sdc
SYNTH_THREADS     ?= $(THREADS)

PNR_THREADS       ?= $(THREADS)
PNR               ?= laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

SIM_THREADS       ?= 1
SIM               ?= poppy sim --threads $(SIM_THREADS)
SIM_VERILATOR     ?= verilator --binary --timing -j $(THREADS)

# Sources and testbench runs come from design.json, as sign-off reads them
DESIGN_JSON       ?= design.json
json_words        =  $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
ifndef RTL_FILES
RTL_FILES         := $(call json_words,d["files"])
endif

FLOW_HOME         ?= /opt/orfs/flow
ASAP7_LIB_DIR     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

ASAP7_LVT_LIBS    := $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                     INVBUF_LVT_SS_nldm_220122.lib.gz \
                     SIMPLE_LVT_SS_nldm_211120.lib.gz \
                     AO_LVT_SS_nldm_211120.lib.gz \
                     OA_LVT_SS_nldm_211120.lib.gz \
                     SEQ_LVT_SS_nldm_220123.lib)
ASAP7_RVT_LIBS    := $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                     INVBUF_RVT_SS_nldm_220122.lib.gz \
                     SIMPLE_RVT_SS_nldm_211120.lib.gz \
                     AO_RVT_SS_nldm_211120.lib.gz \
                     OA_RVT_SS_nldm_211120.lib.gz)
ASAP7_SLVT_LIBS   := $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                     INVBUF_SLVT_SS_nldm_220122.lib.gz \
                     SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                     AO_SLVT_SS_nldm_211120.lib.gz \
                     OA_SLVT_SS_nldm_211120.lib.gz)
BANK_LIB          ?= $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
ASAP7_LIBS        ?= $(ASAP7_LVT_LIBS) $(ASAP7_RVT_LIBS) $(ASAP7_SLVT_LIBS) $(BANK_LIB)

# Layout may resize flops into other flavours, so the equivalence check
# reads every sequential library.
ASAP7_SEQ_OTHER   := $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                     SEQ_RVT_SS_nldm_220123.lib \
                     SEQ_SLVT_SS_nldm_220123.lib)
EQCHECK_LIB_FILES =  $(filter-out $(BANK_LIB),$(ASAP7_LIBS)) $(ASAP7_SEQ_OTHER) $(BANK_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(ASAP7_LIBS)" \
	SYNTH_SDC_SOURCE=constraints/func.sdc \
	RTL_FILES="$(RTL_FILES)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/reports/cell_count.txt

$(SYNTH_SDC): constraints/func.sdc
	mkdir -p $(SYNTH_DIR)
	cp constraints/func.sdc $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in in/.
# Scan outputs come off the reference and off a copy of the netlist, because
# the chains are stitched after synthesis.
EQCHECK_ROOT      =  $(realpath build)/eqcheck
EQCHECK_NAME      =  $(subst /,_,$(basename $(patsubst build/%,%,$(NETLIST))))
EQCHECK_DIR       =  $(EQCHECK_ROOT)/$(EQCHECK_NAME)
EQCHECK_BUDGET    ?= 3600

comma             := ,
space             := $(subst x, ,x)
EQCHECK_LIBS      =  $(subst $(space),$(comma)$(space),$(strip $(EQCHECK_LIB_FILES)))

define EQCHECK_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'torus_router'
verilog_design2_top: 'torus_router'
liberty_files: [$(EQCHECK_LIBS)]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQCHECK_BUDGET)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQCHECK_JOB

.PHONY: eqcheck eqcheck-synth equivalence equivalence-synth

# Tool-neutral names that the rest of the project calls
equivalence: eqcheck
equivalence-synth: eqcheck-synth

eqcheck-synth: $(SYNTH_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck NETLIST=$(SYNTH_NETLIST)

eqcheck:
	@test -n "$(NETLIST)" || { echo "eqcheck: give NETLIST=path"; exit 2; }
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	@echo "gatesyn ref > $(EQCHECK_DIR)/in/reference.v"
	@gatesyn ref --top torus_router $(addprefix --lib ,$(ASAP7_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/reference.findings \
	  -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) > $(EQCHECK_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_DIR)/reference.log; exit 1; }
	sed -E -e '1,/\);/ s/\<scan_out, *//' \
	  -e 's/^( *)output (\[8:0\] )?scan_out;/\1wire \2scan_out;/' \
	  $(NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@printf '%s\n' "$$EQCHECK_JOB" > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The bank model and the clock gate model stand in for the kit's views
BENCH_TOP         =  $(call json_words,[d["bench"]["top"]])
BENCH_TIMESCALE   =  $(call json_words,[d["bench"].get("timescale") or ""])
SIM_FILES         =  $(RTL_FILES) macros/fakeregfile_128x64.sv \
                     $(wildcard tb/kit_models/*.sv) $(call json_words,d["bench"]["files"]) \
                     $(BENCH_CHECKERS)
SIM_DIR           ?= build/sim
SIM_PERIOD        ?= +period_ns=1.25
SIM_SEED          ?= 1

# SIM_RUNS names other runs of the same bench, one word each, with commas
# between the plusargs of a run (+test=routing,+seed=2)
SIM_RUNS          ?=

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	@{ if [ -n "$(SIM_RUNS)" ]; then printf '%s\n' $(SIM_RUNS) | tr ',' ' '; else \
	   python3 -c 'import json; [print(r) for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]'; fi; } \
	| { failed=0; \
	    while read -r args; do \
	      log=$(SIM_DIR)/$$(echo "$$args" | tr -d '+' | tr ' /' ',_').log; \
	      $(SIM) $(SIM_FILES) --top $(BENCH_TOP) $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) \
	        --seed $(SIM_SEED) $$args $(SIM_PERIOD) > $$log 2>&1; \
	      status=$$?; \
	      if [ $$status -eq 0 ] && tail -n 1 $$log | grep -q 'BENCH PASS'; then \
	        echo "pass  $$args"; \
	      else \
	        echo "FAIL  $$args (exit $$status, $$log)"; failed=$$((failed + 1)); \
	      fi; \
	    done; \
	    [ $$failed -eq 0 ]; }

# ----------------------------------------------------------------------------
# Own check benches
# ----------------------------------------------------------------------------
# One bench of the project's own checks, four-state, on kit cell models at
# zero delay. Arguments: top, files, log. A failing bench exits non-zero.
SIM_CHECK         =  $(SIM) $(2) --top $(1) --timescale 1ns/1ps > $(3) 2>&1
