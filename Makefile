# ============================================================================
# Makefile : Penwortham-RTR synthesis, layout and checks
# ============================================================================

include tools/tools.mk

VARIANT          ?= base
FLOW_DIR         =  build/$(VARIANT)
FLOW_SDC         ?= constraints/func.sdc
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
OPENROAD         ?= openroad
KLAYOUT          ?= klayout
FLOW_COMMON      =  flow/settings.tcl flow/common.tcl

ifeq ($(filter $(VARIANT),base narrow),)
$(error VARIANT must be base or narrow, not '$(VARIANT)')
endif

.PHONY: all floorplan place cts route finish ci-flow check-floorplan picture signoff model clean-flow FORCE
all: finish

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# A stage reruns only when the content of one of its inputs changes. Each
# stage keeps an md5 list of its inputs, rewritten only when it differs.
STAGE_ENV = VARIANT=$(VARIANT) RESULTS_DIR=$(FLOW_DIR) NETLIST=$(SYNTH_NETLIST) \
            SDC=$(FLOW_SDC) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# stage name, inputs
define flow_stage
$(FLOW_DIR)/$(1).md5: $(2) $(FLOW_COMMON) flow/$(1).tcl FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(FLOW_COMMON) flow/$(1).tcl > $$@.new
	@echo "VARIANT=$(VARIANT) SDC=$(FLOW_SDC)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).md5
	@echo "layout $(VARIANT): $(1)"
	@$(STAGE_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { grep -E 'FLOW FAIL|ERROR|Error' $(FLOW_DIR)/$(1).log | tail -n 20; \
	       rm -f $$@; exit 1; }
	@grep -E '^(outline|floorplan|scan chain|constraints|worst slack|tns|Design area)' \
	  $(FLOW_DIR)/$(1).log || true
endef

$(eval $(call flow_stage,2_floorplan,$(SYNTH_NETLIST) $(FLOW_SDC)))
$(eval $(call flow_stage,3_1_global_place,$(FLOW_DIR)/2_floorplan.odb flow/scan.tcl))
$(eval $(call flow_stage,3_2_detail_place,$(FLOW_DIR)/3_1_global_place.odb))
$(eval $(call flow_stage,4_cts,$(FLOW_DIR)/3_2_detail_place.odb))
$(eval $(call flow_stage,5_route,$(FLOW_DIR)/4_cts.odb))
$(eval $(call flow_stage,6_finish,$(FLOW_DIR)/5_route.odb))

floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_2_detail_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/5_route.odb
finish:    $(FLOW_DIR)/6_finish.gds $(FLOW_DIR)/layout.png

$(FLOW_DIR)/6_finish.gds: $(FLOW_DIR)/6_finish.odb flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/6_finish.def \
	  -rd gds_file=$(abspath $@) -rd platform_dir=$(PLATFORM_DIR)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_finish.odb flow/picture.tcl
	@$(MAKE) --no-print-directory picture CHECK_DEF=$(FLOW_DIR)/6_finish.def PNG=$@

# ----------------------------------------------------------------------------
# Floorplan check and picture
# ----------------------------------------------------------------------------
CHECK_DEF ?= $(FLOW_DIR)/3_2_detail_place.def
PNG       ?= $(FLOW_DIR)/layout.png

# The narrow variant is also compared with the base pins where a base DEF
# of the same stage exists.
BASE_DEF ?= $(wildcard $(subst build/$(VARIANT)/,build/base/,$(CHECK_DEF)))

check-floorplan:
	@VARIANT=$(VARIANT) DEF=$(CHECK_DEF) BASE_DEF=$(BASE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  RESULTS_DIR=$(FLOW_DIR) NETLIST= SDC= \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

picture:
	@QT_QPA_PLATFORM=offscreen DEF=$(CHECK_DEF) PNG=$(abspath $(PNG)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FLOW_DIR) NETLIST= SDC= \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "picture: $(PNG)"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis, floorplan and global placement with its constraint, macro and
# supply checks, then the floorplan and scan targets on that placement.
ci-flow: synth $(FLOW_DIR)/3_1_global_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FLOW_DIR)/3_1_global_place.def

# ----------------------------------------------------------------------------
# Sign-off and protocol models
# ----------------------------------------------------------------------------
signoff: finish
	signoff run signoff/torus_router.toml

ifneq ($(wildcard protocol/model.mk),)
include protocol/model.mk
else
model:
	@echo "model: protocol/model.mk is missing"
	@exit 1
endif

clean-flow:
	rm -rf $(FLOW_DIR)
