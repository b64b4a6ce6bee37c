# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of digenite_dop
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk

DESIGN       = digenite_dop
BUILD        = build/$(DESIGN)
CLK_PERIOD  ?= 7.8
LANES       ?=
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC     = constraints/$(DESIGN)_func.sdc
SHIFT_SDC    = constraints/$(DESIGN)_shift.sdc
NETLIST      = $(BUILD)/synth/synth.v
SIGNOFF_CFG  = signoff/$(DESIGN).toml

export DESIGN_TOP = $(DESIGN)
export BUILD_DIR  = $(BUILD)
export FLOW_DIR   = flow
export FUNC_SDC
export SHIFT_SDC
export NETLIST
export THREADS
export CLK_PERIOD
export LANES

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pins scan_swap pdn place picture early versions clean FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the content of one of its inputs, or a setting that it
# reads, has changed; file dates alone never trigger it.
# $(call content_stamp,STAGE,INPUTS)
define content_stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "CLK_PERIOD=$(CLK_PERIOD) LANES=$(LANES)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON = flow/settings.tcl

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC)))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(FUNC_SDC)))
$(eval $(call content_stamp,pins,flow/pins.tcl $(FLOW_COMMON) $(BUILD)/floorplan.odb))
$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/pins.odb))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/scan_swap.odb))
$(eval $(call content_stamp,place,flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/pdn.odb $(FUNC_SDC)))
$(eval $(call content_stamp,picture,flow/picture.tcl $(BUILD)/place.def))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(BUILD)/synth \
	    $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(BUILD)/floorplan.odb
pins:      $(BUILD)/pins.odb
scan_swap: $(BUILD)/scan_swap.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb $(BUILD)/place.png

$(BUILD)/%.odb: $(BUILD)/stamps/%.sha
	@mkdir -p $(BUILD)/logs
	$(call PNR_RUN,flow/$*.tcl,$(BUILD)/logs/$*.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$*.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(BUILD)/%.def: $(BUILD)/%.odb ;

# ============================================================================
# Pictures and early sign-off
# ============================================================================

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/stamps/picture.sha
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(BUILD)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

early: $(BUILD)/place.def
	@mkdir -p $(BUILD)/reports
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place.def 2>&1 | tee $(BUILD)/reports/early.log; \
	    exit $${PIPESTATUS[0]}

# ============================================================================
# Housekeeping
# ============================================================================

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
