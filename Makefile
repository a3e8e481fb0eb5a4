# ============================================================================
# Makefile : Penwortham-RTR synthesis, layout and checks
# ============================================================================

include tools/tools.mk

VARIANT          ?= base
FLOW_DIR         =  build/$(VARIANT)
FLOW_SDC         ?= $(FLOW_DIR)/flow.sdc
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
OPENROAD         ?= openroad
KLAYOUT          ?= klayout
FLOW_COMMON      =  flow/settings.tcl flow/common.tcl

ifeq ($(filter $(VARIANT),base narrow),)
$(error VARIANT must be base or narrow, not '$(VARIANT)')
endif

.PHONY: all scan floorplan place cts route eco finish views release-views ci-flow check-floorplan picture signoff model clean-flow FORCE
all: finish

# ----------------------------------------------------------------------------
# Scan insertion
# ----------------------------------------------------------------------------
# Scan flops are swapped in and the chains stitched once, on the synthesized
# netlist, so that both revisions are laid out from the same scan-inserted
# netlist. The layout may size and buffer it, but never stitch it again.
SCAN_INSERTED    =  $(SYNTH_DIR)/torus_router_scan.v

scan: $(SCAN_INSERTED)

$(SCAN_INSERTED): $(SYNTH_NETLIST) flow/1_scan.tcl flow/scan.tcl $(FLOW_COMMON)
	@echo "scan insertion: $@"
	@RESULTS_DIR=$(SYNTH_DIR) NETLIST=$(SYNTH_NETLIST) SDC= SCAN_OUT=$@ THREADS=$(PNR_THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) flow/1_scan.tcl > $(SYNTH_DIR)/scan.log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(SYNTH_DIR)/scan.log | tail -n 20; rm -f $@; exit 1; }
	@grep -E '^scan (swap|chain)' $(SYNTH_DIR)/scan.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# A stage reruns only when the content of one of its inputs changes. Each
# stage keeps an md5 list of its inputs, rewritten only when it differs.
# Every stage reads the constraints, which no database carries, so each
# list holds them.
STAGE_ENV = VARIANT=$(VARIANT) RESULTS_DIR=$(FLOW_DIR) NETLIST=$(SCAN_INSERTED) \
            SDC=$(FLOW_SDC) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# stage name, inputs
define flow_stage
$(FLOW_DIR)/$(1).md5: $(2) $(FLOW_SDC) $(FLOW_COMMON) flow/$(1).tcl FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(FLOW_SDC) $(FLOW_COMMON) flow/$(1).tcl > $$@.new
	@echo "VARIANT=$(VARIANT) SDC=$(FLOW_SDC)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	@echo "layout $(VARIANT): $(1)"
	@$(STAGE_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(FLOW_DIR)/$(1).log | tail -n 20; \
	       rm -f $$@; exit 1; }
	@grep -E '^(outline|bank block|floorplan|constraints|worst slack|tns|Design area)' \
	  $(FLOW_DIR)/$(1).log || true
endef

# Layout times with the functional constraints, scan_en and test_mode left
# free and the scan ports budgeted, so that the chains get hold repair too.
# The sign-off modes keep their case analysis.
$(FLOW_DIR)/flow.sdc: constraints/func.sdc flow/scan_ports.sdc
	@mkdir -p $(@D)
	@grep -v -E '^set_case_analysis .*(scan_en|test_mode)' constraints/func.sdc > $@.new
	@test $$(grep -c -E '^set_case_analysis' constraints/func.sdc) -eq \
	      $$(( $$(grep -c -E '^set_case_analysis' $@.new) + 2 )) \
	  || { echo "flow.sdc: case analysis on scan_en and test_mode not found"; rm $@.new; exit 1; }
	@cat flow/scan_ports.sdc >> $@.new
	@mv $@.new $@

# A sub-make of the ECO reads an ECO revision's folder as FLOW_DIR, where the
# final database comes from the ECO stages, not from these.
ifndef ECO_SUBMAKE
$(eval $(call flow_stage,2_floorplan,$(SCAN_INSERTED)))
$(eval $(call flow_stage,3_1_global_place,$(FLOW_DIR)/2_floorplan.odb flow/scan.tcl))
$(eval $(call flow_stage,3_2_detail_place,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call flow_stage,4_cts,$(FLOW_DIR)/3_2_detail_place.odb))
$(eval $(call flow_stage,5_route,$(FLOW_DIR)/4_cts.odb))
$(eval $(call flow_stage,6_finish,$(FLOW_DIR)/5_route.odb))
$(eval $(call flow_stage,7_eco,$(FLOW_DIR)/6_finish.odb))
endif

floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_2_detail_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
eco:       $(FLOW_DIR)/7_eco.odb
finish:    $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/layout.png

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# Sign-off reads the final layout as 6_final, which is the design after the
# ECO stage, or the finished one where the ECO had nothing to repair.
ifndef ECO_SUBMAKE
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/7_eco.odb
	cp $(FLOW_DIR)/7_eco.def $@

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(abspath $<) \
	  -rd gds_file=$(abspath $@) -rd platform_dir=$(PLATFORM_DIR)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	@$(MAKE) --no-print-directory picture CHECK_DEF=$< PNG=$@
endif

# The README's picture is the routed base layout, reduced to 640 pixels and
# 32 colours so that it stays small in the repository.
doc/layout.png: build/base/layout.png
	convert $< -resize 640x -colors 32 PNG8:$@

# The placed base layout without wires, registers coloured by unit, so
# that the floorplan can be read
$(FLOW_DIR)/layout_placed.png: $(FLOW_DIR)/3_2_detail_place.def flow/picture.tcl flow/settings.tcl
	@$(MAKE) --no-print-directory picture CHECK_DEF=$< PNG=$@ PICTURE_PLACED=1

doc/layout_placed.png: build/base/layout_placed.png
	convert $< -resize 640x -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The timing models are written one corner a session, from the functional
# constraints without their driving cells, which the model would otherwise
# count into every arc on top of the driver that the top level has. The
# kit's extraction rules hold one corner, so one SPEF serves every timing
# corner, as in sign-off. The SDC views are the constraints of both modes.
VIEWS_DIR    = $(FLOW_DIR)/views
VIEW_CORNERS = slow fast
VIEW_MODES   = func shift
VIEWS        = $(addprefix $(VIEWS_DIR)/torus_router,.gds .lef .v .spef .sdc) \
               $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/torus_router_$(mode).sdc) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/torus_router_$(corner).lib)
VIEW_ENV     = $(STAGE_ENV) VIEWS_DIR=$(VIEWS_DIR)

views: release-views
release-views: $(VIEWS)

$(VIEWS_DIR)/torus_router.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/torus_router.spef: $(FLOW_DIR)/7_eco.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/7_eco.spef $@

$(VIEWS_DIR)/torus_router.lef $(VIEWS_DIR)/torus_router.v $(VIEWS_DIR)/torus_router.sdc &: \
  $(FLOW_DIR)/7_eco.odb constraints/func.sdc flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_DIR)
	@echo "views $(VARIANT): abstract, netlist, constraints"
	@$(VIEW_ENV) SDC=constraints/func.sdc $(PNR) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(VIEWS_DIR)/views.log | tail -n 20; exit 1; }

$(VIEWS_DIR)/torus_router_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell ' $< > $@.new
	@test $$(grep -c '^set_driving_cell ' $<) -ge 1 \
	  || { echo "model.sdc: driving cell line not found"; rm $@.new; exit 1; }
	@mv $@.new $@

$(VIEWS_DIR)/torus_router_%.arrival: $(VIEWS_DIR)/torus_router_%.lib ;

$(VIEWS_DIR)/torus_router_%.lib: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/model.sdc flow/timing_model.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	@echo "views $(VARIANT): timing model, $* corner"
	@$(VIEW_ENV) SDC=$(FLOW_DIR)/model.sdc CORNER=$* $(PNR) flow/timing_model.tcl \
	  > $(VIEWS_DIR)/timing_model_$*.log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(VIEWS_DIR)/timing_model_$*.log | tail -n 20; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan check and picture
# ----------------------------------------------------------------------------
CHECK_DEF ?= $(FLOW_DIR)/3_2_detail_place.def
PNG       ?= $(FLOW_DIR)/layout.png

# The narrow variant is also compared with the base pins where a base DEF
# of the same stage exists.
BASE_DEF ?= $(wildcard $(subst build/$(VARIANT)/,build/base/,$(CHECK_DEF)))

ROUTED_ECO ?= 0

check-floorplan:
	@VARIANT=$(VARIANT) ROUTED_ECO=$(ROUTED_ECO) DEF=$(CHECK_DEF) BASE_DEF=$(BASE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESULTS_DIR=$(FLOW_DIR) NETLIST= SDC= \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

PICTURE_PLACED ?= 0

picture:
	@QT_QPA_PLATFORM=offscreen DEF=$(CHECK_DEF) PNG=$(abspath $(PNG)) PLACED=$(PICTURE_PLACED) \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) NETLIST= SDC= \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "picture: $(PNG)"

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route of a placed stage, with the router's crowded places
# and a heat map of track usage by layer, to judge a floorplan before
# detailed routing.
CONGESTION_STAGE ?= 4_cts
CONGESTION_MAP   =  $(FLOW_DIR)/$(CONGESTION_STAGE)_congestion.png

.PHONY: congestion
congestion: $(FLOW_DIR)/$(CONGESTION_STAGE).odb flow/congestion.tcl scripts/congestion_map.py
	@echo "layout $(VARIANT): trial global route of $(CONGESTION_STAGE)"
	@$(STAGE_ENV) STAGE=$(CONGESTION_STAGE) $(PNR) flow/congestion.tcl \
	  > $(FLOW_DIR)/$(CONGESTION_STAGE)_congestion.log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(FLOW_DIR)/$(CONGESTION_STAGE)_congestion.log | tail -n 20; exit 1; }
	@grep -E 'GRT-(9011|9012|9041)' $(FLOW_DIR)/$(CONGESTION_STAGE)_congestion.log
	python3 scripts/congestion_map.py --def $(FLOW_DIR)/$(CONGESTION_STAGE).def \
	  --guide $(FLOW_DIR)/$(CONGESTION_STAGE).guide --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --png $(CONGESTION_MAP)

# ----------------------------------------------------------------------------
# Supply drop
# ----------------------------------------------------------------------------
# Static drop of a stage at an even activity, with each bank at its fixed
# power, to compare layouts. Sign-off's ir check gives the figure.
IR_STAGE ?= 7_eco

.PHONY: ir-drop
ir-drop: $(FLOW_DIR)/$(IR_STAGE).odb flow/ir_drop.tcl scripts/ir_report.py
	@echo "layout $(VARIANT): supply drop of $(IR_STAGE)"
	@$(STAGE_ENV) STAGE=$(IR_STAGE) $(PNR) flow/ir_drop.tcl > $(FLOW_DIR)/$(IR_STAGE)_ir.log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(FLOW_DIR)/$(IR_STAGE)_ir.log | tail -n 20; exit 1; }
	@grep -E '^drop:' $(FLOW_DIR)/$(IR_STAGE)_ir.log
	@echo "drop map: $(FLOW_DIR)/$(IR_STAGE)_ir.log"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis, floorplan and global placement with its constraint, macro and
# supply checks, then the floorplan and scan targets on that placement.
ci-flow: synth $(FLOW_DIR)/3_1_global_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_DIR)/3_1_global_place.def

# Function checks of sign-off with coverage (from the RTL freeze on), the
# bench in the four-state simulator with the invariant checkers, the known
# misses, the long runs, the flow through global placement, the equivalence
# of the placed netlist with the RTL, and the early sign-off checks on the
# placed DEF. The first step that fails stops the run.
CI_JOBS          ?= $(THREADS)
CI_SIGNOFF       ?= build/signoff
PLACED           =  $(FLOW_DIR)/3_1_global_place

# Each revision has a sign-off configuration of its own
SIGNOFF_CONFIG_base   = signoff/torus_router.toml
SIGNOFF_CONFIG_narrow = signoff/torus_router_narrow.toml
SIGNOFF_CONFIG_base-eco1   = signoff/torus_router_eco1.toml
SIGNOFF_CONFIG_narrow-eco1 = signoff/torus_router_narrow_eco1.toml
SIGNOFF_CONFIG        = $(SIGNOFF_CONFIG_$(VARIANT))

.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(CI_SIGNOFF)/ci-function -j $(CI_JOBS)
	@$(MAKE) --no-print-directory sim SIM_DIR=build/sim-ci
	@$(MAKE) --no-print-directory known-misses
	@$(MAKE) --no-print-directory long-runs
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory $(PLACED).v
	@$(MAKE) --no-print-directory equivalence NETLIST=$(PLACED).v
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED).def \
	  --out $(CI_SIGNOFF)/ci-early

# A stage writes its DEF with its database. The placed netlist is written
# from the DEF, since the layout flow keeps none.
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

$(PLACED).v: $(PLACED).odb scripts/write_netlist.tcl
	@DEF=$(PLACED).def NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) \
	  NETLIST= SDC= $(OPENROAD) -no_init -no_splash -exit scripts/write_netlist.tcl \
	  > $(FLOW_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(FLOW_DIR)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Invariant checkers
# ----------------------------------------------------------------------------
# The checkers are bound into RTL modules. The sign-off command's bench may
# not reach inside the design, so they join only the project's own runs
# (make sim, known-misses and long-runs).
BENCH_CHECKERS   = tb/rtr_invariants.sv

# ----------------------------------------------------------------------------
# Known misses
# ----------------------------------------------------------------------------
# A run that fails on the design as built has a row in signoff/pending and
# stays out of the sign-off bench, whose mutant check needs every run to pass.
# The list names each such run and the errors that it must print. The target
# passes only while every run prints exactly those, cycles aside, and fails
# on a run that passes, prints another error, counts other errors in its
# summary or leaves no log. It was seen to fail on a shuffle_offset log with
# one error line added, on the shuffle_offset run of seed 2, and on every
# run with one bit of one packet's payload flipped at the sender.
KNOWN_MISS_DIR   = build/known-misses
KNOWN_MISS_LIST  = tests/cases/known_misses.txt

.PHONY: known-misses
known-misses:
	@rm -rf $(KNOWN_MISS_DIR)
	@runs=$$(python3 scripts/known_miss.py runs $(KNOWN_MISS_LIST) | tr '\n' ' ') && [ -n "$$runs" ] || exit 1; \
	$(MAKE) --no-print-directory sim SIM_RUNS="$$runs" SIM_DIR=$(KNOWN_MISS_DIR) > /dev/null 2>&1; \
	python3 scripts/known_miss.py check $(KNOWN_MISS_LIST) $(KNOWN_MISS_DIR)

# ----------------------------------------------------------------------------
# Out-of-step rate over seeds
# ----------------------------------------------------------------------------
# The out_of_step run settles at one of two rates by its seed, so its rate is
# given over seeds 1 to 100 of both sender variants, four runs at a time.
# Every run fails its full-rate check, so the runs' verdicts are not read,
# but a run whose rate line is missing fails the summary (seen with the
# line taken out of one log).
SWEEP_DIR        = build/throughput-sweep
SWEEP_SEEDS      = $(shell seq 1 100)

.PHONY: throughput-sweep
throughput-sweep:
	@rm -rf $(SWEEP_DIR); mkdir -p $(SWEEP_DIR)
	@for lane in 0 1 2 3; do \
	  runs=; \
	  for seed in $(SWEEP_SEEDS); do \
	    [ $$((seed % 4)) -eq $$lane ] || continue; \
	    runs="$$runs +test=out_of_step,+seed=$$seed +test=out_of_step,+seed=$$seed,+choose_vc"; \
	  done; \
	  $(MAKE) --no-print-directory sim SIM_RUNS="$$runs" SIM_DIR=$(SWEEP_DIR) > $(SWEEP_DIR)/lane$$lane.out 2>&1 & \
	done; wait
	@python3 scripts/throughput_sweep.py $(SWEEP_DIR)

# ----------------------------------------------------------------------------
# Long runs
# ----------------------------------------------------------------------------
# Runs of the bench that exceed the sign-off bench time, in the four-state
# simulator. header_top takes every ERR_HDR counter to its top value, about
# 530,000 cycles.
LONG_RUN_DIR     = build/long-runs

.PHONY: long-runs
long-runs:
	@$(MAKE) --no-print-directory sim SIM_RUNS=+test=header_top SIM_DIR=$(LONG_RUN_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The plan's targets that the project checks itself: a scan shift through
# every chain, control outputs known after reset, utilization by the plan's
# definition and the SLVT share. Skew and insertion delay at the port
# registers are sign-off's own figures (clocks check), so they are not
# measured here again.
CHECK_DIR        =  build/checks/$(VARIANT)
CELL_MODELS      =  build/checks/cells.v
CELL_LIBS        := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                      $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
BANK_MODEL       =  macros/fakeregfile_128x64.sv
LEF_FILES        =  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

SCAN_NETLIST     ?= $(SCAN_INSERTED)
SCAN_CHECK_DIR   =  $(CHECK_DIR)/scan/$(notdir $(basename $(SCAN_NETLIST)))
SCAN_ORDER       =  build/checks/scan_order.txt
SCAN_INSERT      ?=
RESET_NETLIST    ?= $(SYNTH_NETLIST)
UTIL_DEF         ?= $(PLACED).def
UTIL_FROZEN      ?= $(FLOW_DIR)/2_floorplan.def
UTIL_TARGET      =  $(if $(filter narrow,$(VARIANT)),48,44)
VT_INPUT         ?= $(PLACED).def
OWN_CHECKS       =  check-scan check-reset-x check-util check-vt

# Each check is seen to fail on a damaged input:
#   make check-scan    SCAN_NETLIST=$(CHECK_DIR)/scan_cut_enable.v
#   make check-scan    SCAN_NETLIST=$(CHECK_DIR)/scan_inverted_mode.v
#   make check-reset-x RESET_NETLIST=$(CHECK_DIR)/reset_cut_clear.v
#   make check-util    UTIL_DEF=tests/cases/util_sparse.def UTIL_FROZEN=tests/cases/util_sparse.def
#   make check-vt      VT_INPUT=tests/cases/vt_slvt_heavy.v

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@failed=; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $@ $(CELL_LIBS)

# The pin comparison of the narrow revision must fail once on a bad input: a
# copy of its placed layout with one north pin moved by one M5 track.
PIN_FAULT_DEF    =  build/checks/narrow_pin_moved.def
PIN_FAULT_PIN    =  yp_in_flit[0]

.PHONY: check-pins-fault
check-pins-fault: build/narrow/3_2_detail_place.def build/base/3_2_detail_place.def
	@mkdir -p $(dir $(PIN_FAULT_DEF))
	@python3 -c 'import re, sys; s = open(sys.argv[1]).read(); \
	  head = "- " + sys.argv[2] + " + NET"; i = s.index(head); j = s.index(" ;", i); \
	  moved = re.sub(r"FIXED \( (-?\d+) ", lambda m: "FIXED ( %d " % (int(m.group(1)) + 48), s[i:j], count=1); \
	  sys.stdout.write(s[:i] + moved + s[j:])' build/narrow/3_2_detail_place.def '$(PIN_FAULT_PIN)' > $(PIN_FAULT_DEF)
	@if $(MAKE) --no-print-directory VARIANT=narrow check-floorplan CHECK_DEF=$(PIN_FAULT_DEF) \
	     BASE_DEF=build/base/3_2_detail_place.def > $(dir $(PIN_FAULT_DEF))pin_fault.log 2>&1; then \
	  echo "pin comparison: passed a moved pin"; exit 1; \
	elif grep '^FAIL  pins against base  *1 of ' $(dir $(PIN_FAULT_DEF))pin_fault.log \
	     | grep -qF ': $(PIN_FAULT_PIN)'; then \
	  echo "pin comparison: fails on the moved pin, as it must"; \
	  grep '^FAIL  pins against base' $(dir $(PIN_FAULT_DEF))pin_fault.log; \
	else \
	  echo "pin comparison: failed for another reason"; tail -n 20 $(dir $(PIN_FAULT_DEF))pin_fault.log; exit 1; \
	fi

# Each timing model's port times against the port budgets, counted from the
# mean clock arrival at the registers. The check must fail when the arrival
# is left out, since the model then counts the clock tree into every output.
.PHONY: model-ports model-ports-fault
model-ports: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/torus_router_$(corner).lib)
	@for corner in $(VIEW_CORNERS); do \
	  set -- $$(cat $(VIEWS_DIR)/torus_router_$$corner.arrival); \
	  python3 scripts/model_ports.py $(VIEWS_DIR)/torus_router_$$corner.lib \
	    --insertion-ps $$2 --apb-insertion-ps $$4 || exit 1; \
	done

model-ports-fault: $(VIEWS_DIR)/torus_router_slow.lib
	@if python3 scripts/model_ports.py $< --insertion-ps 0 --apb-insertion-ps 0 > $(VIEWS_DIR)/model_ports_fault.log; then \
	  echo "model ports: passed a model read without the clock arrival"; exit 1; \
	else \
	  echo "model ports: fails without the clock arrival, as it must"; tail -n 1 $(VIEWS_DIR)/model_ports_fault.log; \
	fi

# The chains of the scan-inserted netlist give the order that every layout
# netlist must keep.
$(SCAN_ORDER): $(SCAN_INSERTED) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_INSERTED) $(@D)/scan_order_pkg.sv --order $@

check-scan: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_INSERT)
	@mkdir -p $(SCAN_CHECK_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHECK_DIR)/scan_chains_pkg.sv \
	  --reference $(SCAN_ORDER) $(if $(SCAN_INSERT),--insert $(SCAN_INSERT))
	@$(call SIM_CHECK,scan_shift_tb,$(CELL_MODELS) $(BANK_MODEL) $(SCAN_CHECK_DIR)/scan_chains_pkg.sv \
	  $(SCAN_NETLIST) scripts/scan_shift_tb.sv,$(SCAN_CHECK_DIR)/scan_shift.log) \
	  || { grep -E 'scan|rror' $(SCAN_CHECK_DIR)/scan_shift.log | tail -n 20; exit 1; }
	@tail -n 1 $(SCAN_CHECK_DIR)/scan_shift.log

check-reset-x: $(CELL_MODELS) $(RESET_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@$(call SIM_CHECK,reset_x_tb,$(CELL_MODELS) $(BANK_MODEL) $(RESET_NETLIST) \
	  scripts/reset_x_tb.sv,$(CHECK_DIR)/reset_x.log) \
	  || { grep -E 'reset-x|rror' $(CHECK_DIR)/reset_x.log | tail -n 30; exit 1; }
	@tail -n 1 $(CHECK_DIR)/reset_x.log

check-util: $(UTIL_DEF) $(UTIL_FROZEN)
	python3 scripts/check_util.py --def $(UTIL_DEF) --frozen $(UTIL_FROZEN) \
	  --target $(UTIL_TARGET) --lef $(LEF_FILES)

check-vt: $(VT_INPUT)
	python3 scripts/check_vt.py $(VT_INPUT)

# Damaged inputs
$(CHECK_DIR)/scan_cut_enable.v: $(SCAN_INSERTED)
	@mkdir -p $(@D)
	sed "0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/" $< > $@

# Chain 0's gate opened by the complement of test_mode, through an inverter
$(CHECK_DIR)/scan_inverted_mode.v: $(SCAN_INSERTED)
	@mkdir -p $(@D)
	sed -e "/scan_in_gate_0 (/{n;s/\.B(test_mode)/.B(test_mode_inverted)/}" \
	  -e "0,/^ wire /s/^ wire / wire test_mode_inverted;\n INVx1_ASAP7_75t_R scan_mode_invert (.A(test_mode), .Y(test_mode_inverted));\n wire /" \
	  $< > $@
	@grep -q '.B(test_mode_inverted)' $@ || { echo "scan_inverted_mode.v: gate 0 not found"; rm $@; exit 1; }

$(CHECK_DIR)/reset_cut_clear.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	sed "s/\.RESETN(rst_n)/.RESETN(1'b1)/" $< > $@

# ----------------------------------------------------------------------------
# Sign-off and protocol models
# ----------------------------------------------------------------------------
# From a clean checkout: the scan shift of the scan-inserted netlist; both
# revisions to GDS and views, side by side, with the checksums of their final
# DEF files in the log; then the sign-off runs one after the other. Two
# sign-off runs side by side need more than the 47 GB of the build machine,
# and one was stopped for memory. Then the own checks on each routed netlist
# and the timing models against the port budgets, the narrow floorplan check
# with its pins against the base on the placed layouts, and the same
# comparison on a moved pin. Every step runs, and the target fails if any of
# them failed. The thread counts are those of the run records, since a
# layout repeats exactly only at the same count. SIGNOFF_ARGS takes --record
# or --release. SIGNOFF_SIDE_BY_SIDE = 1 runs both sign-off runs at once,
# which took about 33 GB of the 47 GB on a machine without other runs.
SIGNOFF_VARIANTS    ?= base narrow
SIGNOFF_SIDE_BY_SIDE ?= 0
SIGNOFF_PNR_THREADS ?= 6
SIGNOFF_JOBS        ?= 7
SIGNOFF_ARGS        ?=
SIGNOFF_LOGS        =  build/signoff-logs
SIGNOFF_RUNS        =  $(SIGNOFF_VARIANTS)

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	$(MAKE) --no-print-directory scan || echo "scan-inserted:build" >> $(SIGNOFF_LOGS)/failed; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_INSERTED) \
	  || echo "scan-inserted:check-scan" >> $(SIGNOFF_LOGS)/failed; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  { $(MAKE) --no-print-directory VARIANT=$$variant PNR_THREADS=$(SIGNOFF_PNR_THREADS) finish release-views \
	      > $(SIGNOFF_LOGS)/build-$$variant.log 2>&1 \
	    || echo "$$variant:build" >> $(SIGNOFF_LOGS)/failed; } & \
	done; wait; \
	echo "== final DEF files"; \
	md5sum $(foreach variant,$(SIGNOFF_VARIANTS),build/$(variant)/6_final.def) | tee $(SIGNOFF_LOGS)/final-def.md5; \
	$(foreach run,$(SIGNOFF_RUNS),{ signoff run $(SIGNOFF_CONFIG_$(run)) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/torus_router-$(run) > $(SIGNOFF_LOGS)/signoff-$(run).log 2>&1 \
	  || echo "$(run):signoff" >> $(SIGNOFF_LOGS)/failed; } $(if $(filter 1,$(SIGNOFF_SIDE_BY_SIDE)),&,;)) \
	wait; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) --no-print-directory VARIANT=$$variant own-checks SCAN_NETLIST=build/$$variant/views/torus_router.v \
	    VT_INPUT=build/$$variant/6_final.def \
	    || echo "$$variant:own-checks" >> $(SIGNOFF_LOGS)/failed; \
	  $(MAKE) --no-print-directory VARIANT=$$variant model-ports \
	    || echo "$$variant:model-ports" >> $(SIGNOFF_LOGS)/failed; \
	done; \
	$(MAKE) --no-print-directory VARIANT=narrow check-floorplan CHECK_DEF=build/narrow/3_2_detail_place.def \
	  BASE_DEF=build/base/3_2_detail_place.def || echo "narrow:check-floorplan" >> $(SIGNOFF_LOGS)/failed; \
	$(MAKE) --no-print-directory check-pins-fault || echo "narrow:check-pins-fault" >> $(SIGNOFF_LOGS)/failed; \
	for run in $(SIGNOFF_RUNS); do \
	  echo "== sign-off $$run"; tail -n 40 $(SIGNOFF_LOGS)/signoff-$$run.log; \
	done; \
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff failed:" $$(cat $(SIGNOFF_LOGS)/failed); exit 1; fi

.PHONY: signoff-config
signoff-config:
	@echo $(SIGNOFF_CONFIG)

# ----------------------------------------------------------------------------
# ECO 1: error counters cleared by an APB write (release 1.1)
# ----------------------------------------------------------------------------
# The RTL and testbench changes of the ECO are one patch, applied to a copy.
# A file of the copy is rewritten only when its content changes, so that
# synthesis reruns only on a real change. The ECO's layout stages were made
# for the routed databases of release 1.0 and its [frozen] tables name them,
# so they stay out of make signoff, make views and CI until the ECO is built
# again on the current layouts. Commit 0292406 runs them on release 1.0.
ifndef ECO_SUBMAKE
ECO_NAME         =  eco1
ECO_PATCH        =  eco/$(ECO_NAME).patch
ECO_DIR          =  build/$(ECO_NAME)
ECO_SRC          =  $(ECO_DIR)/src
ECO_DESIGN_JSON  =  eco/design.json
ECO_SYNTH_DIR    =  $(ECO_DIR)/synth
RELEASE_RTL      := $(call json_words,d["files"])
ECO_RTL_FILES    =  $(addprefix $(ECO_SRC)/,$(RELEASE_RTL))
ECO_TB_FILES     =  $(ECO_SRC)/tb/rtr_ref_pkg.sv $(ECO_SRC)/tb/torus_router_tb.sv $(ECO_SRC)/tb/rtr_invariants.sv

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied.md5

$(ECO_SRC)/applied.md5: $(ECO_PATCH) $(RELEASE_RTL) tb/rtr_ref_pkg.sv tb/torus_router_tb.sv tb/rtr_invariants.sv FORCE
	@rm -rf $(ECO_DIR)/src.new; mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	@cp -r rtl tb $(ECO_DIR)/src.new/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $(ECO_PATCH) \
	  || { echo "$(ECO_PATCH) does not apply to this checkout"; exit 1; }
	@cd $(ECO_DIR)/src.new && find rtl tb -type f | sort | xargs md5sum > applied.md5
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new

$(ECO_RTL_FILES) $(ECO_TB_FILES): $(ECO_SRC)/applied.md5 ;

# The patched bench in the four-state simulator, with the invariant checkers
.PHONY: eco-sim
eco-sim: eco-src
	@$(MAKE) --no-print-directory sim ECO_SUBMAKE=1 DESIGN_JSON=$(ECO_DESIGN_JSON) SIM_DIR=$(ECO_DIR)/sim

eco-synth: $(ECO_SYNTH_DIR)/torus_router.v

$(ECO_SYNTH_DIR)/torus_router.v: $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl
	@$(MAKE) --no-print-directory synth ECO_SUBMAKE=1 SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The cones to copy into each routed database, from release 1.0's netlist
# and the patched one
ECO_CHANGES      =  eco/$(ECO_NAME)_changes.txt
ECO_CONES        =  $(ECO_DIR)/cones.tsv

$(ECO_CONES): $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/torus_router.v scripts/eco_cones.py $(ECO_CHANGES)
	python3 scripts/eco_cones.py --release $(SYNTH_NETLIST) --patched $(ECO_SYNTH_DIR)/torus_router.v \
	  --changes $(ECO_CHANGES) --out $@

# The ECO stage of one revision, on its routed release 1.0 database, and
# the timing ECO on its routed result. Like the layout stages, each reruns
# when the content of an input changes.
ECO_STAGE        =  8_$(ECO_NAME)
ECO_TIMING       =  9_$(ECO_NAME)_timing
ECO_REVISIONS    =  base narrow

define eco_revision
$(1)_ECO_DIR     =  build/$(1)-$(ECO_NAME)
$(1)_ECO_INPUTS  =  build/$(1)/7_eco.odb build/$(1)/7_eco.spef build/$(1)/flow.sdc $(ECO_CONES) \
                    $(ECO_CHANGES) flow/$(ECO_STAGE).tcl flow/scan.tcl flow/eco.tcl $(FLOW_COMMON)
$(1)_ECO_ENV     =  VARIANT=$(1) RESULTS_DIR=build/$(1)-$(ECO_NAME) NETLIST= SDC=build/$(1)/flow.sdc \
                    THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

$$($(1)_ECO_DIR)/$(ECO_STAGE).md5: $$($(1)_ECO_INPUTS) FORCE
	@mkdir -p $$(@D)
	@md5sum $$($(1)_ECO_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_ECO_DIR)/$(ECO_STAGE).odb: $$($(1)_ECO_DIR)/$(ECO_STAGE).md5
	@echo "layout $(1): $(ECO_STAGE)"
	@$$($(1)_ECO_ENV) START_DB=build/$(1)/7_eco.odb START_SPEF=build/$(1)/7_eco.spef \
	  CONES=$(ECO_CONES) CHANGES=$(ECO_CHANGES) \
	  $(PNR) flow/$(ECO_STAGE).tcl > $$($(1)_ECO_DIR)/$(ECO_STAGE).log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $$($(1)_ECO_DIR)/$(ECO_STAGE).log | tail -n 20; rm -f $$@; exit 1; }
	@grep -E '^(eco1:|worst slack|tns)' $$($(1)_ECO_DIR)/$(ECO_STAGE).log || true

$(1)_TIMING_INPUTS = $$($(1)_ECO_DIR)/$(ECO_STAGE).odb build/$(1)/flow.sdc flow/$(ECO_TIMING).tcl \
                     flow/scan.tcl flow/eco.tcl $(FLOW_COMMON)

$$($(1)_ECO_DIR)/$(ECO_TIMING).md5: $$($(1)_TIMING_INPUTS) FORCE
	@md5sum $$($(1)_TIMING_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_ECO_DIR)/$(ECO_TIMING).odb: $$($(1)_ECO_DIR)/$(ECO_TIMING).md5
	@echo "layout $(1): $(ECO_TIMING)"
	@$$($(1)_ECO_ENV) $(PNR) flow/$(ECO_TIMING).tcl > $$($(1)_ECO_DIR)/$(ECO_TIMING).log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $$($(1)_ECO_DIR)/$(ECO_TIMING).log | tail -n 20; rm -f $$@; exit 1; }
	@grep -E '^(eco1 timing:|worst slack|tns|Design area)' $$($(1)_ECO_DIR)/$(ECO_TIMING).log || true

# Sign-off reads the ECO revision's layout as 6_final, and the view scripts
# read its final database and parasitics under release 1.0's name, 7_eco.
$$($(1)_ECO_DIR)/6_final.def: $$($(1)_ECO_DIR)/$(ECO_TIMING).odb
	cp $$($(1)_ECO_DIR)/$(ECO_TIMING).def $$@
	ln -sf $(ECO_TIMING).odb $$($(1)_ECO_DIR)/7_eco.odb
	ln -sf $(ECO_TIMING).spef $$($(1)_ECO_DIR)/7_eco.spef
	cp build/$(1)/flow.sdc build/$(1)/model.sdc $$($(1)_ECO_DIR)/

$$($(1)_ECO_DIR)/6_final.gds: $$($(1)_ECO_DIR)/6_final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$$(abspath $$<) \
	  -rd gds_file=$$(abspath $$@) -rd platform_dir=$(PLATFORM_DIR)

$$($(1)_ECO_DIR)/layout.png: $$($(1)_ECO_DIR)/6_final.def flow/picture.tcl
	@$(MAKE) --no-print-directory picture ECO_SUBMAKE=1 VARIANT=$(1) FLOW_DIR=$$($(1)_ECO_DIR) CHECK_DEF=$$< PNG=$$@

$$($(1)_ECO_DIR)/eco_layout.png: $$($(1)_ECO_DIR)/6_final.def flow/eco_picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$$< PNG=$$(abspath $$@) HELD_CELLS=$$($(1)_ECO_DIR)/8_$(ECO_NAME)_held_cells.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$($(1)_ECO_DIR) NETLIST= SDC= \
	  $(OPENROAD) -gui -no_splash flow/eco_picture.tcl > $$($(1)_ECO_DIR)/eco_picture.log 2>&1
	@grep '^eco picture:' $$($(1)_ECO_DIR)/eco_picture.log

.PHONY: eco-$(1) eco-$(1)-views
eco-$(1): $$($(1)_ECO_DIR)/6_final.gds $$($(1)_ECO_DIR)/layout.png $$($(1)_ECO_DIR)/eco_layout.png

eco-$(1)-views: $$($(1)_ECO_DIR)/6_final.def $$($(1)_ECO_DIR)/6_final.gds
	@$(MAKE) --no-print-directory release-views ECO_SUBMAKE=1 VARIANT=$(1) FLOW_DIR=$$($(1)_ECO_DIR)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# The ECO's picture for the documents, reduced like doc/layout.png, with a
# legend strip below it, in the DejaVu font of Debian's fonts-dejavu-core.
# The colours are the viewer's first two highlight groups.
doc/eco1_layout.png: build/base-$(ECO_NAME)/eco_layout.png
	convert $< -resize 640x $@.tmp.png
	@h=$$(( $$(identify -format %h $@.tmp.png) + 28 )); \
	convert $@.tmp.png -background white -gravity south -splice 0x28 +gravity \
	  -fill '#00ff00' -draw "rectangle 10,$$((h-21)) 24,$$((h-7))" \
	  -fill '#ffff00' -stroke '#808080' -draw "rectangle 250,$$((h-21)) 264,$$((h-7))" -stroke none \
	  -fill black -font DejaVu-Sans -pointsize 13 -annotate +30+$$((h-9)) 'spare cells, 35 clusters of 25' \
	  -annotate +270+$$((h-9)) 'cells added by ECO 1 for the function' -colors 32 PNG8:$@ \
	  && rm -f $@.tmp.png

# The [frozen] table of each ECO revision excepts the cells that its ECO
# stage removed. The tables are committed; eco-frozen-check fails when a
# table differs from the stage's list.
ECO_FROZEN = $(foreach revision,$(ECO_REVISIONS),signoff/torus_router_$(revision)_$(ECO_NAME)_frozen.toml)

.PHONY: eco-frozen eco-frozen-check
eco-frozen:
	@for revision in $(ECO_REVISIONS); do \
	  python3 scripts/eco_frozen.py --revision $$revision \
	    --removed build/$$revision-$(ECO_NAME)/8_$(ECO_NAME)_removed.txt \
	    --out signoff/torus_router_$${revision}_$(ECO_NAME)_frozen.toml || exit 1; \
	done

eco-frozen-check: $(foreach revision,$(ECO_REVISIONS),build/$(revision)-$(ECO_NAME)/$(ECO_STAGE).odb)
	@for revision in $(ECO_REVISIONS); do \
	  python3 scripts/eco_frozen.py --revision $$revision \
	    --removed build/$$revision-$(ECO_NAME)/8_$(ECO_NAME)_removed.txt \
	    --out build/$$revision-$(ECO_NAME)/frozen.toml > /dev/null || exit 1; \
	  cmp -s build/$$revision-$(ECO_NAME)/frozen.toml signoff/torus_router_$${revision}_$(ECO_NAME)_frozen.toml \
	    || { echo "signoff/torus_router_$${revision}_$(ECO_NAME)_frozen.toml differs from the ECO stage's list"; exit 1; }; \
	  echo "eco frozen: signoff/torus_router_$${revision}_$(ECO_NAME)_frozen.toml as the ECO stage lists"; \
	done

# The own checks of an ECO revision: the scan shift of its routed netlist
# against release 1.0's chain order with the listed insertions, four-state
# reset on the patched netlist, utilization and the SLVT share of the
# routed layout, and its timing models against the port budgets.
.PHONY: eco-own-checks eco-check-scan-fault
eco-own-checks:
	@failed=; \
	for revision in $(ECO_REVISIONS); do \
	  dir=build/$$revision-$(ECO_NAME); \
	  $(MAKE) --no-print-directory ECO_SUBMAKE=1 VARIANT=$$revision CHECK_DIR=build/checks/$$revision-$(ECO_NAME) \
	    SCAN_NETLIST=$$dir/views/torus_router.v SCAN_INSERT=$(ECO_CHANGES) \
	    RESET_NETLIST=$(ECO_SYNTH_DIR)/torus_router.v UTIL_DEF=$$dir/6_final.def \
	    VT_INPUT=$$dir/6_final.def own-checks || failed="$$failed $$revision:own-checks"; \
	  $(MAKE) --no-print-directory ECO_SUBMAKE=1 VARIANT=$$revision FLOW_DIR=$$dir model-ports \
	    || failed="$$failed $$revision:model-ports"; \
	done; \
	[ -z "$$failed" ] || { echo "ECO own checks failed:$$failed"; exit 1; }

# The scan check must fail on an ECO netlist with one new pclk flop moved
# into a clk chain (design review DR-42).
SCAN_FAULT_NETLIST = build/checks/base-$(ECO_NAME)/scan_pclk_in_clk_chain.v
SCAN_FAULT_FLOP    = u_counter_sync.held_index[3]$$_DFFE_PP_
SCAN_FAULT_AFTER   = u_counter_sync.clear[15]$$_SDFF_PP0_

eco-check-scan-fault: build/base-$(ECO_NAME)/views/torus_router.v scripts/scan_move.py $(SCAN_ORDER)
	@mkdir -p $(dir $(SCAN_FAULT_NETLIST))
	python3 scripts/scan_move.py $< '$(SCAN_FAULT_FLOP)' '$(SCAN_FAULT_AFTER)' $(SCAN_FAULT_NETLIST)
	@if python3 scripts/scan_chains.py $(SCAN_FAULT_NETLIST) $(dir $(SCAN_FAULT_NETLIST))fault_pkg.sv \
	     --reference $(SCAN_ORDER) --insert $(ECO_CHANGES) > $(dir $(SCAN_FAULT_NETLIST))scan_fault.log; then \
	  echo "scan check: passed a pclk flop in a clk chain"; exit 1; \
	elif grep -q 'chain 7 mixes clocks' $(dir $(SCAN_FAULT_NETLIST))scan_fault.log; then \
	  echo "scan check: fails on a pclk flop in a clk chain, as it must"; \
	  grep 'scan: FAIL' $(dir $(SCAN_FAULT_NETLIST))scan_fault.log; \
	else \
	  echo "scan check: failed for another reason"; cat $(dir $(SCAN_FAULT_NETLIST))scan_fault.log; exit 1; \
	fi

# The routed database of the other revision comes from a make of its own.
.PHONY: eco1 eco-views
eco1:      $(foreach revision,$(ECO_REVISIONS),eco-$(revision))
eco-views: $(foreach revision,$(ECO_REVISIONS),eco-$(revision)-views)

define release_database
build/$(1)/7_eco.odb build/$(1)/7_eco.spef build/$(1)/flow.sdc build/$(1)/model.sdc &: FORCE
	@$(MAKE) --no-print-directory VARIANT=$(1) eco build/$(1)/flow.sdc build/$(1)/model.sdc
endef

$(foreach revision,$(filter-out $(VARIANT),$(ECO_REVISIONS)),$(eval $(call release_database,$(revision))))
endif

ifneq ($(wildcard protocol/model.mk),)
include protocol/model.mk
else
model:
	@echo "model: protocol/model.mk is missing"
	@exit 1
endif

clean-flow:
	rm -rf $(FLOW_DIR)
