# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout of digenite_dop
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk

DESIGN       = digenite_dop
BUILD        = build/$(DESIGN)
CLK_PERIOD  ?= 7.8
# Synthesis maps for a shorter period than the layout's, so that it builds
# fast adders and comparators that placement wires do not push over 7.5 ns.
SYNTH_PERIOD ?= 6.5
LANES       ?=
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC     = constraints/$(DESIGN)_func.sdc
SHIFT_SDC    = constraints/$(DESIGN)_shift.sdc
RULES_SDC    = constraints/$(DESIGN)_design_rules.sdc
NETLIST      = $(BUILD)/synth/synth.v
SIGNOFF_CFG  = signoff/$(DESIGN).toml
FINAL        = $(BUILD)/final

# Settings of the levels laid out anew with register clock gates, empty for
# the released levels: the synthesis clock gate with its bank widths
# (least:most), constraints for synthesis alone, the layout's spare clock
# gate, and the settings of the later stages.
SYNTH_CLOCK_GATE      ?=
SYNTH_CLOCK_GATE_BITS ?=
SYNTH_SDC_EXTRA       ?=
SPARE_CLOCK_GATE      ?=
UTILIZATION_BAND      ?=
REPAIR_SLEW_MARGIN    ?=
CONTROL_TREE_BUFFERS  ?=
ROUTE_SLEW_LIMIT      ?=
CLOCK_ROUTING_LAYERS  ?=
TRUNK_STEP            ?=
PIN_REFERENCE_DEF     ?=
SPARE_SITE_REACH      ?=
PLACE_SETUP_MARGIN    ?=
SETUP_MARGIN          ?=
CORE_WIDTH            ?=
CORE_HEIGHT           ?=
FLOORPLAN_ARRANGEMENT ?=
PLACE_DENSITY         ?=
HOT_SPOT_BLOCKAGES    ?=
PLACE_DESIGN_RULES    ?=
LEVEL_SETTINGS         = $(strip $(if $(SYNTH_CLOCK_GATE),SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
                         SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS)) \
                         $(if $(SYNTH_SDC_EXTRA),SYNTH_SDC_EXTRA=$(SYNTH_SDC_EXTRA)) \
                         $(if $(SPARE_CLOCK_GATE),SPARE_CLOCK_GATE=$(SPARE_CLOCK_GATE)) \
                         $(if $(UTILIZATION_BAND),UTILIZATION_BAND=$(UTILIZATION_BAND)) \
                         $(if $(REPAIR_SLEW_MARGIN),REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN)) \
                         $(if $(CONTROL_TREE_BUFFERS),CONTROL_TREE_BUFFERS=$(CONTROL_TREE_BUFFERS)) \
                         $(if $(ROUTE_SLEW_LIMIT),ROUTE_SLEW_LIMIT=$(ROUTE_SLEW_LIMIT)) \
                         $(if $(CLOCK_ROUTING_LAYERS),CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS)) \
                         $(if $(TRUNK_STEP),TRUNK_STEP=$(TRUNK_STEP)) \
                         $(if $(PIN_REFERENCE_DEF),PIN_REFERENCE_DEF=$(PIN_REFERENCE_DEF)) \
                         $(if $(SPARE_SITE_REACH),SPARE_SITE_REACH=$(SPARE_SITE_REACH)) \
                         $(if $(PLACE_SETUP_MARGIN),PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)) \
                         $(if $(SETUP_MARGIN),SETUP_MARGIN=$(SETUP_MARGIN)) \
                         $(if $(CORE_WIDTH),CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)) \
                         $(if $(FLOORPLAN_ARRANGEMENT),FLOORPLAN_ARRANGEMENT=$(FLOORPLAN_ARRANGEMENT)) \
                         $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY)) \
                         $(if $(HOT_SPOT_BLOCKAGES),HOT_SPOT_BLOCKAGES=$(HOT_SPOT_BLOCKAGES)) \
                         $(if $(PLACE_DESIGN_RULES),PLACE_DESIGN_RULES=$(PLACE_DESIGN_RULES)))

export DESIGN_TOP = $(DESIGN)
export SYNTH_CLOCK_GATE
export SYNTH_CLOCK_GATE_BITS
export SYNTH_SDC_EXTRA
export SPARE_CLOCK_GATE
export UTILIZATION_BAND
export REPAIR_SLEW_MARGIN
export CONTROL_TREE_BUFFERS
export ROUTE_SLEW_LIMIT
export CLOCK_ROUTING_LAYERS
export TRUNK_STEP
export PIN_REFERENCE_DEF
export SPARE_SITE_REACH
export PLACE_SETUP_MARGIN
export SETUP_MARGIN
export CORE_WIDTH
export CORE_HEIGHT
export FLOORPLAN_ARRANGEMENT
export PLACE_DENSITY
export HOT_SPOT_BLOCKAGES
export PLACE_DESIGN_RULES
export BUILD_DIR  = $(BUILD)
export FLOW_DIR   = flow
export FUNC_SDC
export SHIFT_SDC
export RULES_SDC
export NETLIST
export THREADS
export CLK_PERIOD
export LANES

# Liberty of every stage and check, as the sign-off command reads it: the flow
# platform's standard cells (release 0.1.3, older than the kit's 0.1.4) and the
# kit's SRAMs. Sign-off reads the platform's SRAM files through a copy that
# writes max_capacitance as a number, and that copy equals the kit's file.
export STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SRAM_LIB_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pins scan_swap pdn place cts route gds picture early check-clock \
        signoff-timing parasitics versions tools-check clean FORCE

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
	@{ echo "CLK_PERIOD=$(CLK_PERIOD) SYNTH_PERIOD=$(SYNTH_PERIOD) LANES=$(LANES)"; \
	   echo "STDCELL_LIB_DIR=$(STDCELL_LIB_DIR) SRAM_LIB_DIR=$(SRAM_LIB_DIR)"; \
	   $(if $(LEVEL_SETTINGS),echo "$(LEVEL_SETTINGS)";) sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON   = flow/settings.tcl
TOOL_SETTINGS = tools/tools.mk $(LAYOUT_HOOK)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SYNTH_SDC_EXTRA)))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(FUNC_SDC)))
$(eval $(call content_stamp,pins,flow/pins.tcl $(FLOW_COMMON) $(BUILD)/floorplan.odb $(PIN_REFERENCE_DEF)))
$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/pins.odb))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/scan_swap.odb))
$(eval $(call content_stamp,place,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) $(TOOL_SETTINGS) $(BUILD)/pdn.odb $(FUNC_SDC)))
$(eval $(call content_stamp,cts,flow/cts.tcl $(FLOW_COMMON) $(BUILD)/place.odb $(FUNC_SDC) $(SHIFT_SDC) $(TOOL_SETTINGS)))
$(eval $(call content_stamp,route,flow/route.tcl $(FLOW_COMMON) $(BUILD)/cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(RULES_SDC) \
    $(TOOL_SETTINGS)))
$(eval $(call content_stamp,gds,flow/gds.py $(FINAL)/final.def))
$(eval $(call content_stamp,picture,flow/picture.tcl $(BUILD)/place.def))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(BUILD)/synth CLK_PERIOD=$(SYNTH_PERIOD) \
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
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb

$(BUILD)/%.odb: $(BUILD)/stamps/%.sha
	@mkdir -p $(BUILD)/logs
	$(call PNR_RUN,flow/$*.tcl,$(BUILD)/logs/$*.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$*.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(BUILD)/%.def: $(BUILD)/%.odb ;

# The route stage also writes the final database, DEF, netlist and SPEF.
$(FINAL)/final.def $(FINAL)/final.odb $(FINAL)/final.v $(FINAL)/final.spef: $(BUILD)/route.odb ;

# ============================================================================
# GDS
# ============================================================================

gds: $(FINAL)/final.gds

$(FINAL)/final.gds: $(BUILD)/stamps/gds.sha
	FINAL_DIR=$(FINAL) $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# ============================================================================
# Sign-off parasitics
# ============================================================================

# The sign-off command's extraction of the final layout, one SPEF a corner
# (maximum RC at slow, nominal at typical, minimum at fast). The ECO round
# and the hand-off views time the layout with these.
PARASITIC_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The stamp holds the SPEFs' hashes, so that what reads them reruns on a
# change of their content alone.
# $(call signoff_parasitics,CONFIG,FOLDER)
define signoff_parasitics
	@mkdir -p $(dir $(2))
	signoff run $(1) --only parasitics -j 4 --out $(2) > $(2).log 2>&1; status=$$?; \
	    tail -3 $(2).log; [ $$status -eq 0 ] || exit 1
	@for corner in $(PARASITIC_CORNERS); do \
	    [ -s $(2)/parasitics/$$corner.spef ] || { echo "$(2)/parasitics/$$corner.spef is missing or empty"; exit 1; }; \
	done
	@cd $(2) && sha256sum $(addprefix parasitics/,$(addsuffix .spef,$(PARASITIC_CORNERS))) > stamp
endef

$(eval $(call content_stamp,parasitics,$(FINAL)/final.def $(SIGNOFF_CFG)))

parasitics: $(BUILD)/parasitics/stamp

$(BUILD)/parasitics/stamp: $(BUILD)/stamps/parasitics.sha
	$(call signoff_parasitics,$(SIGNOFF_CFG),$(BUILD)/parasitics)

# ============================================================================
# Pictures and early sign-off
# ============================================================================

picture: $(BUILD)/place.png

$(BUILD)/place.png: $(BUILD)/stamps/picture.sha
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log $(BUILD)/logs/picture.log flow/picture.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

# Spare groups: mix, ties, open outputs and reach, and for the ECO revision the
# same cells in the same places as the base. On a metal revision SPARES_PLAN
# names the patch plan, whose spares are in use.
SPARES_SAME_AS  ?=
SPARES_PLAN     ?=
SPARE_LEFS       = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_CHECK      = python3 scripts/check_spares.py --settings flow/settings.tcl $(addprefix --lef ,$(SPARE_LEFS)) \
                   $(if $(SPARES_PLAN),--plan $(SPARES_PLAN)) $(if $(SPARE_CLOCK_GATE),--clock-gate $(SPARE_CLOCK_GATE))

.PHONY: check-spares check-spares-faults

check-spares: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	$(SPARE_CHECK) $(CHECK_DEF) --report $(CHECK_DIR)/spares.rpt $(if $(SPARES_SAME_AS),--same-as $(SPARES_SAME_AS))

# The check must fail on a copy of the layout with one spare input left open,
# and on one with the group of the farthest cell removed. On a metal revision
# the second copy wires an idle spare that the patch plan does not list.
SPARE_FAULTS     = open_input:"input left open" \
                   $(if $(SPARES_PLAN),unlisted_spare:"not listed by the patch plan",group_removed:"no whole group within") \
                   $(if $(SPARE_CLOCK_GATE),gate_enable_high:"enable not tied low") \
                   $(if $(and $(SPARES_PLAN),$(SPARE_CLOCK_GATE)),gate_tied_low:"but it clocks")

check-spares-faults: check-spares
	@mkdir -p $(CHECK_DIR)/spare_faults
	python3 scripts/spare_faults.py $(CHECK_DEF) $(CHECK_DIR)/spares.rpt $(CHECK_DIR)/spare_faults \
	    $(if $(SPARES_PLAN),--plan $(SPARES_PLAN)) $(if $(SPARE_CLOCK_GATE),--clock-gate $(SPARE_CLOCK_GATE))
	@for fault in $(SPARE_FAULTS); do \
	    name=$${fault%%:*}; finding=$${fault#*:}; \
	    if $(SPARE_CHECK) $(CHECK_DIR)/spare_faults/$$name.def --report $(CHECK_DIR)/spare_faults/$$name.rpt \
	        > $(CHECK_DIR)/spare_faults/$$name.log; then \
	        echo "FAIL: the spare check passed $$name.def"; exit 1; \
	    fi; \
	    grep -q "$$finding" $(CHECK_DIR)/spare_faults/$$name.log \
	        || { echo "FAIL: the spare check failed $$name.def without '$$finding'"; exit 1; }; \
	    echo "spare check fails $$name.def: $$(grep -m1 "$$finding" $(CHECK_DIR)/spare_faults/$$name.log)"; \
	done
	@echo "SPARE FAULTS PASS: every faulty layout fails"

# Insertion delay and skew of clk on the routed layout, at the slow corner,
# against the specification's caps
CHECK_CLOCK_DEF     ?= $(FINAL)/final.def
CHECK_CLOCK_BUILD   ?= $(BUILD)
CLOCK_INSERTION_MAX ?= 3.0
CLOCK_SKEW_MAX      ?= 0.6

check-clock: $(CHECK_CLOCK_DEF)
	@mkdir -p $(CHECK_CLOCK_BUILD)/reports $(CHECK_CLOCK_BUILD)/logs
	@rm -f $(CHECK_CLOCK_BUILD)/reports/clock_tree_check.rpt
	BUILD_DIR=$(CHECK_CLOCK_BUILD) CHECK_CLOCK_DEF=$(CHECK_CLOCK_DEF) CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) \
	    CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) $(call PNR_RUN,scripts/clock_tree_check.tcl,$(CHECK_CLOCK_BUILD)/logs/check_clock.log) \
	    > /dev/null 2>&1; status=$$?; \
	    cat $(CHECK_CLOCK_BUILD)/reports/clock_tree_check.rpt 2>/dev/null || tail -20 $(CHECK_CLOCK_BUILD)/logs/check_clock.log; exit $$status

# The check must fail on a copy with one SRAM's clock pin taken off its net.
.PHONY: check-clock-faults

check-clock-faults: check-clock
	@mkdir -p $(CHECK_CLOCK_BUILD)/clock_faults/reports $(CHECK_CLOCK_BUILD)/clock_faults/logs
	python3 scripts/clock_faults.py $(CHECK_CLOCK_DEF) $(CHECK_CLOCK_BUILD)/clock_faults
	@if $(MAKE) --no-print-directory -o $(CHECK_CLOCK_BUILD)/clock_faults/sram_clock_open.def \
	        CHECK_CLOCK_DEF=$(CHECK_CLOCK_BUILD)/clock_faults/sram_clock_open.def \
	        CHECK_CLOCK_BUILD=$(CHECK_CLOCK_BUILD)/clock_faults check-clock > $(CHECK_CLOCK_BUILD)/clock_faults/check.log 2>&1; then \
	    echo "FAIL: the clock tree check passed sram_clock_open.def"; exit 1; \
	fi
	@grep -q "^FAIL .*u_bank2" $(CHECK_CLOCK_BUILD)/clock_faults/check.log \
	    || { echo "FAIL: the clock tree check failed sram_clock_open.def without naming bank 2"; exit 1; }
	@echo "clock tree check fails sram_clock_open.def: $$(grep -m1 '^FAIL .*u_bank2' $(CHECK_CLOCK_BUILD)/clock_faults/check.log)"
	@echo "CLOCK FAULTS PASS: every faulty layout fails"

signoff-timing: $(FINAL)/final.def $(FINAL)/final.gds
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --only slack,electrical,clocks --out build/signoff_timing

early: $(BUILD)/place.def
	@mkdir -p $(BUILD)/reports
	signoff run $(SIGNOFF_CFG) --early $(BUILD)/place.def 2>&1 | tee $(BUILD)/reports/early.log; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Labelled pictures of both revisions
# ----------------------------------------------------------------------------

# Each revision's placement (cells, SRAMs, pins and supply grid, without the
# signal and clock routing) and routed layout, and the ECO round's changed
# cells over the dimmed ECO layout. The pictures are drawn from the final DEFs
# and the change report as they stand: a missing input stops the picture, and
# no layout is built for it, so the DEFs are not prerequisites.
.PHONY: pictures

FIGURES                  = doc/figures
PICTURE_RESOLUTION      ?= 2.2
PICTURE_THREADS         ?= 2
PICTURE_FINAL_base       = $(FINAL)
PICTURE_FINAL_eco        = $(ECO_FINAL)
PICTURE_BUILD_base       = $(BUILD)
PICTURE_BUILD_eco        = $(ECO_BUILD)
PICTURE_NAME_base        = Base revision
PICTURE_NAME_eco         = ECO revision
PICTURE_TITLE_placement  = placement and supply grid
PICTURE_TITLE_routed     = routed layout
PICTURE_TITLE_changes    = cells changed by the ECO round
PLACEMENT_PICTURES       = $(FIGURES)/base_placement.png $(FIGURES)/eco_placement.png
ROUTED_PICTURES          = $(FIGURES)/base_routed.png $(FIGURES)/eco_routed.png
PICTURES                 = $(PLACEMENT_PICTURES) $(ROUTED_PICTURES) $(FIGURES)/eco_changes.png

pictures: $(PICTURES)
	@stat -c '%10s  %n' $(PICTURES)

# $(call draw_picture,VIEW,REVISION)
# The log takes the viewer's output and the script's errors alike.
define draw_picture
	@mkdir -p $(FIGURES) $(PICTURE_BUILD_$(2))/logs
	PICTURE_VIEW=$(1) PICTURE_DEF=$(or $(PICTURE_DEF_$(2)),$(PICTURE_FINAL_$(2))/final.def) PICTURE_FILE=$@ \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_TITLE="$(PICTURE_NAME_$(2)), $(PICTURE_TITLE_$(1))" \
	    ECO_CHANGES=$(ECO_BUILD)/reports/eco_changes.rpt PATCH_PLAN=$(PICTURE_BUILD_$(2))/patch/plan.json \
	    PATCH_NETS=$(PICTURE_BUILD_$(2))/reports/patch_nets.rpt PICTURE_CLOCK_GATES=$(PICTURE_GATES_$(2)) \
	    PICTURE_PATH=$(PICTURE_PATH_$(2)) \
	    QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(PICTURE_THREADS) flow/pictures.tcl \
	    > $(PICTURE_BUILD_$(2))/logs/picture_$(notdir $(basename $@)).log 2>&1 \
	    || { tail -3 $(PICTURE_BUILD_$(2))/logs/picture_$(notdir $(basename $@)).log; exit 1; }
endef

$(PLACEMENT_PICTURES): $(FIGURES)/%_placement.png: FORCE
	$(call draw_picture,placement,$*)

$(ROUTED_PICTURES): $(FIGURES)/%_routed.png: FORCE
	$(call draw_picture,routed,$*)

$(FIGURES)/eco_changes.png: FORCE
	$(call draw_picture,changes,eco)

# Metal revision 1 of each revision: the spares in use and the nets that the
# patch routed, over the dimmed layout
.PHONY: pictures-m1

PICTURE_FINAL_base_m1    = $(M1_BUILD)/final
PICTURE_FINAL_eco_m1     = $(ECO_M1_BUILD)/final
PICTURE_BUILD_base_m1    = $(M1_BUILD)
PICTURE_BUILD_eco_m1     = $(ECO_M1_BUILD)
PICTURE_NAME_base_m1     = digenite_dop_m1
PICTURE_NAME_eco_m1      = digenite_dop_eco_m1
PICTURE_TITLE_patch      = metal revision 1, spares in use and patch nets
PATCH_PICTURES           = $(FIGURES)/base_m1_patch.png $(FIGURES)/eco_m1_patch.png

pictures-m1: $(PATCH_PICTURES)
	@stat -c '%10s  %n' $(PATCH_PICTURES)

$(PATCH_PICTURES): $(FIGURES)/%_patch.png: FORCE
	$(call draw_picture,patch,$*)

# The compact derivative's metal revision, with its opened spare gate and the
# drive of the new flag among the spares in use
.PHONY: pictures-compact-m1

PICTURE_FINAL_compact_m1 = $(COMPACT_M1_BUILD)/final
PICTURE_BUILD_compact_m1 = $(COMPACT_M1_BUILD)
PICTURE_NAME_compact_m1  = digenite_dop_compact_m1

pictures-compact-m1: $(FIGURES)/compact_m1_patch.png
	@stat -c '%10s  %n' $<

$(FIGURES)/compact_m1_patch.png: FORCE
	$(call draw_picture,patch,compact_m1)

# The low-power revision's placement and routed layout, with its clock gates
.PHONY: pictures-lp

PICTURE_FINAL_lp         = $(LP_BUILD)/final
PICTURE_BUILD_lp         = $(LP_BUILD)
PICTURE_NAME_lp          = digenite_dop_lp
PICTURE_GATES_lp         = sg13g2_slgcp_1
LP_PICTURES              = $(FIGURES)/lp_placement.png $(FIGURES)/lp_routed.png

pictures-lp: $(LP_PICTURES)
	@stat -c '%10s  %n' $(LP_PICTURES)

$(FIGURES)/lp_placement.png: FORCE
	$(call draw_picture,placement,lp)

$(FIGURES)/lp_routed.png: FORCE
	$(call draw_picture,routed,lp)

# The 150 MHz grade's placement and routed layout, with its clock gates
.PHONY: pictures-fast

PICTURE_FINAL_fast       = $(FAST_BUILD)/final
PICTURE_BUILD_fast       = $(FAST_BUILD)
PICTURE_NAME_fast        = digenite_dop_fast
PICTURE_GATES_fast       = sg13g2_slgcp_1
FAST_PICTURES            = $(FIGURES)/fast_placement.png $(FIGURES)/fast_routed.png

pictures-fast: $(FAST_PICTURES)
	@stat -c '%10s  %n' $(FAST_PICTURES)

$(FIGURES)/fast_placement.png: FORCE
	$(call draw_picture,placement,fast)

$(FIGURES)/fast_routed.png: FORCE
	$(call draw_picture,routed,fast)

.PHONY: pictures-compact

PICTURE_FINAL_compact    = $(COMPACT_BUILD)/final
PICTURE_BUILD_compact    = $(COMPACT_BUILD)
PICTURE_NAME_compact     = digenite_dop_compact
PICTURE_GATES_compact    = sg13g2_slgcp_1
COMPACT_PICTURES         = $(FIGURES)/compact_placement.png $(FIGURES)/compact_routed.png

pictures-compact: $(COMPACT_PICTURES)
	@stat -c '%10s  %n' $(COMPACT_PICTURES)

$(FIGURES)/compact_placement.png: FORCE
	$(call draw_picture,placement,compact)

$(FIGURES)/compact_routed.png: FORCE
	$(call draw_picture,routed,compact)

# The CLEAN loop's worst path after the clock tree, from make fast-paths
# PATH_STAGE=cts, over the placement with the tree
PICTURE_PATH_fast_path   = $(FAST_BUILD)/reports/path_groups_cts_loop.tsv
PICTURE_DEF_fast_path    = $(FAST_BUILD)/cts.def
PICTURE_BUILD_fast_path  = $(FAST_BUILD)
PICTURE_NAME_fast_path   = digenite_dop_fast
PICTURE_TITLE_path       = CLEAN loop's worst path after the clock tree

$(FIGURES)/fast_loop_path.png: FORCE
	$(call draw_picture,path,fast_path)

# ============================================================================
# Housekeeping
# ============================================================================

versions:
	@$(TOOL_VERSIONS)

# Every command that the build's own steps run, looked up before the first
# step, so that a missing one stops the build at once with its name. Each of
# the four tools of tools/ must also print its version.
BUILD_COMMANDS = $(TOOL_COMMANDS) openroad sta signoff python3 sha256sum $(PYTHON_EXE)

tools-check:
	@missing=""; \
	for command in $(BUILD_COMMANDS); do \
	    command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	[ -n "$(PYTHON_EXE)" ] || missing="$$missing PYTHON_EXE"; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi
	@$(PYTHON_EXE) -c 'import klayout.db' || { echo "missing tool: the klayout module of $(PYTHON_EXE)"; exit 1; }
	@$(TOOL_VERSION_CHECK)
	@echo "tools found: $(BUILD_COMMANDS)"

clean:
	rm -rf $(BUILD)

# ============================================================================
# Checks of the placed design
# ============================================================================

# Floorplan and scan targets, a scan shift through every chain, control
# outputs after reset, and equivalence of the synthesized and placed netlists
# with the RTL. Each target exits non-zero on a failure or a missing result.
.PHONY: checks check-floorplan check-scan check-reset check-equiv check-equiv-synth check-equiv-place bench-lanes

CHECK_DIR        = $(BUILD)/checks
CHECK_THREADS   ?= 4
CHECK_DEF       ?= $(BUILD)/place.def
CHECK_SETTINGS  ?= flow/settings.tcl
# Utilization band of the final layout in percent, low and high. A placed
# layout lacks the tree and hold buffers and sits up to two points lower.
CHECK_UTILIZATION ?= 52 55
SCAN_CHAINS     ?= $(BUILD)/scan_chains.tsv
SCAN_NETLIST    ?= $(CHECK_DIR)/place.v
EQUIV_NETLIST   ?= $(CHECK_DIR)/place_noscan.v

KIT_REF          = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS     = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CELL_MODELS      = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(master).v) \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SLOW_LIBERTY     = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_slow_1p08V_125C.lib)

checks: check-floorplan check-scan check-reset check-equiv

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

check-floorplan: $(CHECK_DEF) $(SCAN_CHAINS) $(CHECK_SETTINGS)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) SCAN_CHAINS=$(SCAN_CHAINS) FLOW_SETTINGS=$(CHECK_SETTINGS) RTL_FILES="$(RTL_FILES)" \
	    FLOORPLAN_ARRANGEMENT=$(FLOORPLAN_ARRANGEMENT) CHECK_UTILIZATION="$(CHECK_UTILIZATION)" \
	    $(call CHECK_PNR_RUN,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan.log) > /dev/null 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|FLOORPLAN CHECK|Error)' $(CHECK_DIR)/floorplan.log; \
	    [ $$status -eq 0 ] && grep -q '^FLOORPLAN CHECK PASS' $(CHECK_DIR)/floorplan.log

# The check must fail on a copy with a channel narrowed below its minimum and
# on one with a sample pin on the north edge.
.PHONY: check-floorplan-faults

FLOORPLAN_FAULTS = channel_narrowed:"FAIL  core_height" pin_north:"FAIL  pin_sides"

check-floorplan-faults: check-floorplan
	@mkdir -p $(CHECK_DIR)/floorplan_faults
	python3 scripts/floorplan_faults.py $(CHECK_DEF) $(CHECK_DIR)/floorplan_faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	    name=$${fault%%:*}; finding=$${fault#*:}; log=$(CHECK_DIR)/floorplan_faults/$$name.log; \
	    if $(MAKE) --no-print-directory -o $(CHECK_DIR)/floorplan_faults/$$name.def \
	        CHECK_DEF=$(CHECK_DIR)/floorplan_faults/$$name.def CHECK_DIR=$(CHECK_DIR)/floorplan_faults/$$name \
	        check-floorplan > $$log 2>&1; then \
	        echo "FAIL: the floorplan check passed $$name.def"; exit 1; \
	    fi; \
	    grep -q "$$finding" $$log || { echo "FAIL: the floorplan check failed $$name.def without '$$finding'"; exit 1; }; \
	    echo "floorplan check fails $$name.def: $$(grep -m1 "$$finding" $$log)"; \
	done
	@echo "FLOORPLAN FAULTS PASS: every faulty layout fails"

# ----------------------------------------------------------------------------
# Netlists of the placed layout
# ----------------------------------------------------------------------------

$(CHECK_DIR)/place.v $(CHECK_DIR)/place_noscan.v &: $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) NETLIST_FILE=$(CHECK_DIR)/place.v NETLIST_NOSCAN_FILE=$(CHECK_DIR)/place_noscan.v \
	    $(call CHECK_PNR_RUN,scripts/write_netlist.tcl,$(CHECK_DIR)/netlist.log) > /dev/null 2>&1 \
	    || { tail -5 $(CHECK_DIR)/netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain shifts at once, 0 to 6 on clk and 7 on c_clk, with its length
# from the chain file.
check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_DIR)/scan
	@printf '%s\n' tests/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) > $(CHECK_DIR)/scan/files.f
	@lengths=$$(awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' $(SCAN_CHAINS)); \
	    $(call CHECK_SIM_RUN,$(CHECK_DIR)/scan/files.f,scan_shift_tb,$$lengths) > $(CHECK_DIR)/scan/shift.log 2>&1; status=$$?; \
	    grep -E '^(chain|SCAN SHIFT|ERROR|FATAL)' $(CHECK_DIR)/scan/shift.log; \
	    [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(CHECK_DIR)/scan/shift.log

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

check-reset:
	@mkdir -p $(CHECK_DIR)/reset
	@printf '%s\n' tests/reset_x_tb.sv $(RTL_FILES) $(CELL_MODELS) > $(CHECK_DIR)/reset/files.f
	@$(call CHECK_SIM_RUN,$(CHECK_DIR)/reset/files.f,reset_x_tb,) > $(CHECK_DIR)/reset/reset.log 2>&1; status=$$?; \
	    grep -E '^(before|at|after|clk cycle|RESET X|ERROR|FATAL)' $(CHECK_DIR)/reset/reset.log; \
	    [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(CHECK_DIR)/reset/reset.log

# ----------------------------------------------------------------------------
# Coefficient macros through a main reset
# ----------------------------------------------------------------------------

# The twiddle banks and the PSF macro keep their words through a main reset,
# so no register or latch with a live asynchronous clear or preset may reach
# a pin that decides their writes (enable, write, read, address, bit mask and
# data) through combinational cells. The check reads synthesis's netlist by
# default and the layout's netlist in the own checks. Its faulty copy moves
# one register of that fan-in onto a live reset net, and the check must fail
# on it.
.PHONY: check-coef-reset check-coef-reset-faults check-coef-reset-layout check-coef-reset-levels

COEF_NETLIST    ?= $(NETLIST)
COEF_CHECK       = python3 scripts/check_coef_reset.py $(addprefix --liberty ,$(SLOW_LIBERTY))

# The check on one netlist, then on its faulty copy, which must fail, as one
# shell command. It runs inside the calling target, since a make below it
# would not hold the layout that -o holds.
# $(call coef_reset_check,NETLIST,CHECK_DIR)
coef_reset_check = mkdir -p $(2) && $(COEF_CHECK) $(1) --report $(2)/coef_reset.rpt && \
                   $(COEF_CHECK) $(1) --write-fault $(2)/coef_reset_fault.v && \
                   if $(COEF_CHECK) $(2)/coef_reset_fault.v --report $(2)/coef_reset_fault.rpt > /dev/null; then \
                       echo "FAIL: the coefficient reset check passed its faulty copy"; exit 1; \
                   else \
                       grep -E '^(FAIL|COEFFICIENT)' $(2)/coef_reset_fault.rpt | sed 's/^/faulty copy: /'; \
                   fi

check-coef-reset: $(COEF_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@$(COEF_CHECK) $(COEF_NETLIST) --report $(CHECK_DIR)/coef_reset.rpt

check-coef-reset-faults: $(COEF_NETLIST)
	@$(call coef_reset_check,$(COEF_NETLIST),$(CHECK_DIR))

# The layout's own netlist, as the scan check reads it
check-coef-reset-layout: $(SCAN_NETLIST)
	@$(call coef_reset_check,$(SCAN_NETLIST),$(CHECK_DIR))

# Every level's synthesized netlist, for CI, each with its check folder
# beside its synthesis
COEF_LEVEL_NETLISTS = $(NETLIST) $(M1_NETLIST) $(LP_BUILD)/synth/synth.v $(FAST_BUILD)/synth/synth.v \
                      $(COMPACT_BUILD)/synth/synth.v $(COMPACT_M1_NETLIST)

check-coef-reset-levels: synth m1-synth lp-synth fast-synth compact-synth compact-m1-synth
	@for netlist in $(COEF_LEVEL_NETLISTS); do \
	    echo "== $$netlist"; \
	    $(call coef_reset_check,$$netlist,$$(dirname $$netlist)/../checks) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bench at three lanes
# ----------------------------------------------------------------------------

# The sign-off command runs the bench at the top's default of two lanes, and
# its mutant runs cannot take a parameter, so the largest lane count that the
# specification accepts runs here: every bench run at LANES = 3 against the
# model, with the kit's cell and SRAM models.
BENCH_LANES     ?= 3
BENCH_FILES      = tb/dop_model.sv tb/dop_tb.sv

bench-lanes:
	@mkdir -p $(CHECK_DIR)/lanes$(BENCH_LANES)
	@printf '%s\n' $(BENCH_FILES) $(RTL_FILES) $(CELL_MODELS) > $(CHECK_DIR)/lanes$(BENCH_LANES)/files.f
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(CHECK_DIR)/lanes$(BENCH_LANES)/runs.txt; \
	[ -s $(CHECK_DIR)/lanes$(BENCH_LANES)/runs.txt ] || { echo "no bench runs found in design.json"; exit 1; }; \
	failed=0; count=0; \
	while read -r plusargs; do \
	    count=$$((count + 1)); \
	    log=$(CHECK_DIR)/lanes$(BENCH_LANES)/run$$count.log; \
	    $(call CHECK_SIM_RUN,$(CHECK_DIR)/lanes$(BENCH_LANES)/files.f,dop_tb,+define+DOP_LANES=$(BENCH_LANES) $$plusargs +period_ns=$$period) \
	        > $$log 2>&1 < /dev/null; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS  $$plusargs  $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        echo "FAIL  $$plusargs  (exit $$status, see $$log)"; grep -m3 -E 'ERROR|FAIL|mismatch' $$log; failed=$$((failed + 1)); \
	    fi; \
	done < $(CHECK_DIR)/lanes$(BENCH_LANES)/runs.txt; \
	if [ $$failed -eq 0 ]; then echo "BENCH LANES=$(BENCH_LANES) PASS: $$count runs"; \
	else echo "BENCH LANES=$(BENCH_LANES) FAIL: $$failed of $$count runs"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

empty           :=
space           := $(empty) $(empty)
comma           := ,
EQUIV_LIBERTY    = $(subst $(space),$(comma)$(space),$(foreach file,$(SLOW_LIBERTY),'$(file)'))

# Synthesis's stages guide the proof. With clock gating, its hints hold the
# stages and the gates are compared as the enables they replace.
EQUIV_HINTS      = $(if $(SYNTH_CLOCK_GATE),$(BUILD)/synth/hints,$(BUILD)/synth/stages)
EQUIV_GATING     = $(if $(SYNTH_CLOCK_GATE),clock_gates:   as_enables)

# $(call equiv_job,NAME,REFERENCE,NETLIST,CONSTANTS)
# The checker refuses a path through a symbolic link, and build/ is one, so
# the job runs in the real folder with copies of its inputs one level down.
define equiv_job
	@rm -rf $(CHECK_DIR)/equiv_$(1)
	@mkdir -p $(CHECK_DIR)/equiv_$(1)/inputs
	@cp $(2) $(CHECK_DIR)/equiv_$(1)/inputs/reference.v
	@cp $(2).boxes $(CHECK_DIR)/equiv_$(1)/inputs/reference.v.boxes
	@cp $(3) $(CHECK_DIR)/equiv_$(1)/inputs/netlist.v
	@cp -r $(EQUIV_HINTS) $(CHECK_DIR)/equiv_$(1)/inputs/stages
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@CONSTANTS@|$(4)|" -e "s|@GATING@|$(EQUIV_GATING)|" \
	    -e "s|@THREADS@|$(CHECK_THREADS)|" $(EQUIV_TEMPLATE) > $(CHECK_DIR)/equiv_$(1)/job.yaml
	@cd $$(realpath $(CHECK_DIR)/equiv_$(1)) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1; status=$$?; \
	    grep -h -e 'Verdict' -e 'Found difference for' run.log | sed 's/^.*\] //; s/^/$(1): /'; \
	    [ $$status -eq 0 ] || { echo "$(1): equivalence check exit $$status"; exit 1; }
endef

check-equiv: check-equiv-synth check-equiv-place

check-equiv-synth: $(NETLIST)
	$(call equiv_job,synth,$(BUILD)/synth/reference.v,$(NETLIST),{})

# The stitched netlist is compared in functional use: scan_en held at 0 and
# scan_out taken off both sides.
$(CHECK_DIR)/reference_noscan.v: $(RTL_FILES)
	@mkdir -p $(CHECK_DIR)
	@$(call CHECK_REFERENCE_RUN,$(SLOW_LIBERTY),$@,$(CHECK_DIR)/reference_noscan.findings,$(RTL_FILES)) \
	    > $(CHECK_DIR)/reference_noscan.log 2>&1 || { tail -5 $(CHECK_DIR)/reference_noscan.log; exit 1; }

EQUIV_NAME      ?= place

check-equiv-place: $(CHECK_DIR)/reference_noscan.v $(EQUIV_NETLIST) $(NETLIST)
	$(call equiv_job,$(EQUIV_NAME),$(CHECK_DIR)/reference_noscan.v,$(EQUIV_NETLIST),{scan_en: 0})

# A metal revision's layout against the synthesis of its patched RTL,
# register by register, with each spare flop in use named as its register
# and the idle spare flops and gates taken out. With check-equiv-synth it
# proves the layout equal to the patched RTL in two steps. The check must
# fail on a copy in which the two new registers trade names.
.PHONY: check-equiv-patch check-equiv-patch-faults

# $(call patch_equiv_job,NAME,OPTIONS)
define patch_equiv_job
	@rm -rf $(CHECK_DIR)/equiv_$(1)
	@mkdir -p $(CHECK_DIR)/equiv_$(1)/inputs
	@python3 scripts/patch_equiv_inputs.py --synth $(NETLIST) --layout $(EQUIV_NETLIST) --plan $(SPARES_PLAN) \
	    --golden $(CHECK_DIR)/equiv_$(1)/inputs/golden.v --candidate $(CHECK_DIR)/equiv_$(1)/inputs/candidate.v $(2)
	@sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
	    $(EQUIV_NETLISTS_TEMPLATE) > $(CHECK_DIR)/equiv_$(1)/job.yaml
	@cd $$(realpath $(CHECK_DIR)/equiv_$(1)) && $(call EQUIV_RUN,job.yaml) > run.log 2>&1; echo $$? > status
	@grep -h 'Verdict' $(CHECK_DIR)/equiv_$(1)/run.log | sed 's/^.*\] //; s/^/$(1): /'
endef

check-equiv-patch: $(EQUIV_NETLIST) $(NETLIST) $(SPARES_PLAN)
	$(call patch_equiv_job,patch,)
	@[ "$$(cat $(CHECK_DIR)/equiv_patch/status)" = 0 ] \
	    || { echo "patch: equivalence check exit $$(cat $(CHECK_DIR)/equiv_patch/status)"; exit 1; }

check-equiv-patch-faults: check-equiv-patch
	$(call patch_equiv_job,patch_swapped,--swap-registers)
	@[ "$$(cat $(CHECK_DIR)/equiv_patch_swapped/status)" = 1 ] \
	    || { echo "FAIL: the patch equivalence check gave exit $$(cat $(CHECK_DIR)/equiv_patch_swapped/status)" \
	         "on the copy with traded register names, not a difference"; exit 1; }
	@echo "PATCH EQUIVALENCE FAULTS PASS: the copy with traded register names differs"

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks of the sign-off command, then the flow through placement
# with its own checks: floorplan and scan targets, equivalence of the placed
# netlist, and the early constraint checks of every level.
.PHONY: ci ci-function ci-flow bench-lanes-m1 check-level-patches

SIGNOFF_OUT = build/signoff

ci: tools-check ci-function ci-flow

# The patched RTL, bench and model of both metal revisions get the same
# function checks as the frozen ones, and RES_SAT's faulty copies and the
# STATUS flag module test run on the compact derivative's metal revision.
ci-function: check-level-patches
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) --no-print-directory m1-sources
	signoff run $(M1_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function_m1
	$(MAKE) --no-print-directory compact-m1-sources
	signoff run $(COMPACT_M1_CFG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function_compact_m1
	$(MAKE) --no-print-directory check-ctrl-flags
	$(MAKE) --no-print-directory check-res-sat-faults
	$(MAKE) --no-print-directory bench-lanes
	$(MAKE) --no-print-directory bench-lanes-m1

# The power patches of the low-power revision and the speed patches of the
# 150 MHz grade touch RTL files only.
LEVEL_PATCHES   ?= $(sort $(wildcard eco/power_*.patch eco/speed_*.patch))

check-level-patches:
	@for patch in $(LEVEL_PATCHES); do \
	    paths=$$(grep -E '^(\+\+\+|---) ' $$patch | awk '{ print $$2 }' | grep -v '^/dev/null$$'); \
	    [ -n "$$paths" ] || { echo "FAIL: $$patch names no file"; exit 1; }; \
	    outside=$$(echo "$$paths" | grep -v -E '^[ab]/rtl/[^/]+\.v$$' | tr '\n' ' '); \
	    [ -z "$$outside" ] || { echo "FAIL: $$patch touches $$outside"; exit 1; }; \
	done
	@echo "LEVEL PATCHES PASS: $(words $(LEVEL_PATCHES)) patches, RTL files only"

bench-lanes-m1: m1-sources
	$(MAKE) --no-print-directory bench-lanes CHECK_DIR=$(M1_BUILD)/checks \
	    BENCH_FILES="$(M1_SOURCES)/tb/dop_model.sv $(M1_SOURCES)/tb/dop_tb.sv" RTL_FILES="$(M1_RTL_FILES)"

# The syntheses of the levels that CI does not lay out depend neither on each
# other nor on the base's placement, so they run beside it in one make.
CI_PARALLEL ?= 6

ci-flow:
	$(MAKE) --no-print-directory -j $(CI_PARALLEL) place m1-synth lp-synth fast-synth compact-synth compact-m1-synth
	$(MAKE) check-floorplan
	$(MAKE) check-spares-faults
	$(MAKE) check-equiv-place
	$(MAKE) check-scan
	$(MAKE) check-reset
	$(MAKE) --no-print-directory check-coef-reset-levels
	$(MAKE) early
	$(MAKE) --no-print-directory early-levels

# The other levels' constraints at every landing: the ECO revision on the
# base's placed DEF, and the metal revisions, the low-power revision, the
# 150 MHz grade, the compact derivative and its metal revision, which CI does
# not place, on their synthesized netlists. The compact derivative's metal
# revision is checked on the one netlist that its patch stage also reads.
.PHONY: early-levels

early-levels: place m1-synth lp-synth fast-synth compact-synth compact-m1-synth
	signoff run $(ECO_CFG) --early $(BUILD)/place.def
	signoff run $(M1_CFG) --early $(M1_NETLIST)
	signoff run $(ECO_M1_CFG) --early $(M1_NETLIST)
	signoff run $(LP_CFG) --early $(LP_BUILD)/synth/synth.v
	signoff run $(FAST_CFG) --early $(FAST_BUILD)/synth/synth.v
	signoff run $(COMPACT_CFG) --early $(COMPACT_BUILD)/synth/synth.v
	signoff run $(COMPACT_M1_CFG) --early $(COMPACT_M1_NETLIST)

# ============================================================================
# Timing ECO revision
# ============================================================================

# The ECO revision is a script on the routed base database: the base's RTL,
# netlist, placement of the macros and clock tree stay as they are, and the
# round resizes, buffers or moves standard cells only. It makes no functional
# change. The functional patch in eco/ belongs to the metal revisions below.
.PHONY: eco check-eco-frozen check-eco-timing check-equiv-eco

ECO_DESIGN      = $(DESIGN)_eco
ECO_BUILD       = build/$(ECO_DESIGN)
ECO_FINAL       = $(ECO_BUILD)/final
ECO_CFG        ?= signoff/$(ECO_DESIGN).toml
ECO_PERIOD      = 7.5
ECO_SETUP_GUARD = 0.10
ECO_CHANGED_MAX_PCT = 3.0

$(eval $(call content_stamp,eco_round,eco/eco_round.tcl eco/eco_timing.tcl $(FLOW_COMMON) $(TOOL_SETTINGS) $(FUNC_SDC) \
    $(SHIFT_SDC) $(RULES_SDC) $(FINAL)/final.odb $(BUILD)/parasitics/stamp))

# The layout is checked against the configuration's frozen exceptions first,
# then timed on its own sign-off extraction, then proved equal to the RTL.
eco: $(ECO_FINAL)/final.gds
	@$(MAKE) --no-print-directory check-eco-frozen
	@$(MAKE) --no-print-directory check-eco-timing
	@$(MAKE) --no-print-directory check-equiv-eco

$(ECO_FINAL)/final.def: $(BUILD)/stamps/eco_round.sha
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_FINAL)/final.def
	ECO_DIR=$(ECO_BUILD) ECO_PARASITICS=$(BUILD)/parasitics/parasitics ECO_PERIOD=$(ECO_PERIOD) \
	    ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_CHANGED_MAX_PCT=$(ECO_CHANGED_MAX_PCT) \
	    $(call PNR_RUN,eco/eco_round.tcl,$(ECO_BUILD)/logs/eco_round.log) > /dev/null 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/eco_round.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_before_after.rpt
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(eval $(call content_stamp,eco_gds,flow/gds.py $(ECO_FINAL)/final.def))

$(ECO_FINAL)/final.gds: $(BUILD)/stamps/eco_gds.sha
	FINAL_DIR=$(ECO_FINAL) $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# The ECO revision's own extraction, for its hand-off views
$(eval $(call content_stamp,eco_parasitics,$(ECO_FINAL)/final.def $(ECO_CFG)))

$(ECO_BUILD)/parasitics/stamp: $(BUILD)/stamps/eco_parasitics.sha
	$(call signoff_parasitics,$(ECO_CFG),$(ECO_BUILD)/parasitics)

# The frozen placement's exceptions name exactly the cells that the round
# moved or removed, since sign-off fails on any other cell off its place and
# an exception that matches nothing would hide a later move.
check-eco-frozen: $(ECO_FINAL)/final.def
	python3 scripts/check_frozen_except.py $(ECO_CFG) $(ECO_BUILD)/reports/eco_changes.rpt

# Hold at the round's aim and setup at its guard band in every mode and
# corner, and no slew, load or fanout violation, on the sign-off command's
# extraction of the ECO layout, where the round could only estimate the wires
# of its new cells.
check-eco-timing: $(ECO_BUILD)/parasitics/stamp
	@ECO_DIR=$(ECO_BUILD) ECO_PARASITICS=$(ECO_BUILD)/parasitics/parasitics ECO_PERIOD=$(ECO_PERIOD) \
	    ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) $(call PNR_RUN,eco/eco_check.tcl,$(ECO_BUILD)/logs/eco_check.log) \
	    > /dev/null 2>&1; status=$$?; \
	    grep -E '^(eco_check|PASS|FAIL|ECO TIMING CHECK|Error)' $(ECO_BUILD)/logs/eco_check.log; \
	    [ $$status -eq 0 ] && grep -q '^ECO TIMING CHECK PASS' $(ECO_BUILD)/logs/eco_check.log

# Each round's netlist is proved equal to the RTL in functional use, as the
# placed netlist is. The netlists are written again every time, because -o
# would keep ones written from an earlier round's DEF.
ECO_CHECK_DIR = $(ECO_BUILD)/checks

check-equiv-eco: $(ECO_FINAL)/final.def
	@rm -f $(ECO_CHECK_DIR)/place.v $(ECO_CHECK_DIR)/place_noscan.v
	$(MAKE) --no-print-directory -o $(ECO_FINAL)/final.def CHECK_DEF=$(ECO_FINAL)/final.def \
	    EQUIV_NETLIST=$(ECO_CHECK_DIR)/place_noscan.v CHECK_DIR=$(ECO_CHECK_DIR) EQUIV_NAME=eco check-equiv-place

# ============================================================================
# Metal revision 1
# ============================================================================

# STATUS.DET_STALL, added to both revisions in the metal layers alone. The
# frozen RTL, bench and model stay as they are. The patch in eco/ is applied to
# a copy of rtl/ and tb/, the copy is synthesized as the base is, and the
# patch stage wires the difference between the two netlists onto spare cells
# of each revision's final layout.
# A copy of the frozen RTL and bench with each patch applied in turn, which
# must apply without fuzz or offset.
# $(call patched_sources,FOLDER,PATCHES)
define patched_sources
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl tb $(1)/
	@for patch in $(2); do \
	    patch -p1 -d $(1) --no-backup-if-mismatch --forward --batch < $$patch > $(1)/patch.log 2>&1 \
	        || { cat $(1)/patch.log; exit 1; }; \
	    ! grep -q -e 'FAILED' -e 'fuzz' -e 'offset' $(1)/patch.log \
	        || { cat $(1)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	    echo "applied $$patch"; \
	done
	@touch $(1)/applied
endef

.PHONY: m1-sources m1-synth

M1_PATCH        = eco/det_stall.patch
M1_DESIGN       = $(DESIGN)_m1
M1_BUILD        = build/$(M1_DESIGN)
M1_SOURCES      = $(M1_BUILD)/sources
M1_RTL_FILES    = $(patsubst rtl/%,$(M1_SOURCES)/rtl/%,$(RTL_FILES))
M1_NETLIST      = $(M1_BUILD)/synth/synth.v
M1_CFG          = signoff/$(M1_DESIGN).toml
ECO_M1_DESIGN   = $(ECO_DESIGN)_m1
ECO_M1_BUILD    = build/$(ECO_M1_DESIGN)
ECO_M1_CFG      = signoff/$(ECO_M1_DESIGN).toml

$(eval $(call content_stamp,m1_sources,$(RTL_FILES) $(wildcard tb/*.sv) $(M1_PATCH)))

m1-sources: $(M1_SOURCES)/applied

$(M1_SOURCES)/applied: $(BUILD)/stamps/m1_sources.sha
	$(call patched_sources,$(M1_SOURCES),$(M1_PATCH))

# The patched RTL is synthesized with the base's script, period and settings.
$(eval $(call content_stamp,m1_synth,$(M1_SOURCES)/applied $(M1_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC)))

m1-synth: $(M1_NETLIST)

$(M1_NETLIST): $(BUILD)/stamps/m1_synth.sha
	@mkdir -p $(M1_BUILD)/synth $(M1_BUILD)/logs
	RTL_FILES="$(M1_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(M1_BUILD)/synth CLK_PERIOD=$(SYNTH_PERIOD) \
	    $(SYNTH_RUN) > $(M1_BUILD)/logs/synth.log 2>&1 || { tail -20 $(M1_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(M1_BUILD)/logs/synth.log

# ----------------------------------------------------------------------------
# Patch stage
# ----------------------------------------------------------------------------

# The same stage patches each revision's final layout into its
# metal revision: it compares the two netlists, cuts each changed register's
# cone at nets that the layout already has, maps the rest onto spare kinds,
# proves each piece, wires it onto free spares and routes the touched nets.
.PHONY: m1 m1-base m1-eco

export PATCH_DIFF_RUN PATCH_MAP_RUN PATCH_PROVE_RUN

PATCH_SCRIPTS    = eco/metal_patch.py eco/netlist_logic.py eco/metal_patch.tcl tools/patch_map.tcl

# $(call metal_patch,LEVEL_BUILD,START_FINAL,PERIOD[,BASE_NETLIST,PATCHED_NETLIST,CHAINS,OPTIONS])
define metal_patch
	@mkdir -p $(1)/logs $(1)/reports
	@rm -rf $(1)/patch $(1)/final
	python3 eco/metal_patch.py --base-netlist $(or $(4),$(NETLIST)) --patched-netlist $(or $(5),$(M1_NETLIST)) \
	    --layout-netlist $(2)/final.v --layout-def $(2)/final.def --chains $(or $(6),$(SCAN_CHAINS_BASE)) \
	    $(addprefix --liberty ,$(SLOW_LIBERTY)) --work $(1)/patch --edits $(1)/patch/edits.tcl \
	    --chains-out $(1)/scan_chains.tsv --plan $(1)/patch/plan.json $(7) > $(1)/logs/patch_plan.log 2>&1 \
	    || { tail -20 $(1)/logs/patch_plan.log; exit 1; }
	@grep -E '^(registers|point|register|scan|spares)' $(1)/logs/patch_plan.log
	$(8) BUILD_DIR=$(1) PATCH_START=$(2) PATCH_EDITS=$(1)/patch/edits.tcl PATCH_PERIOD=$(3) \
	    $(call PNR_RUN,eco/metal_patch.tcl,$(1)/logs/patch_route.log) > /dev/null 2>&1 \
	    || { tail -20 $(1)/logs/patch_route.log; exit 1; }
	@cat $(1)/reports/patch_summary.rpt
	@test -s $(1)/final/final.def || { echo "$(1)/final/final.def was not written"; exit 1; }
	FINAL_DIR=$(1)/final $(PYTHON_EXE) flow/gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
endef

SCAN_CHAINS_BASE = $(BUILD)/scan_chains.tsv

$(eval $(call content_stamp,m1_patch,$(PATCH_SCRIPTS) $(FLOW_COMMON) $(TOOL_SETTINGS) $(NETLIST) $(M1_NETLIST) \
    $(FINAL)/final.odb $(SCAN_CHAINS_BASE)))
$(eval $(call content_stamp,eco_m1_patch,$(PATCH_SCRIPTS) $(FLOW_COMMON) $(TOOL_SETTINGS) $(NETLIST) $(M1_NETLIST) \
    $(ECO_FINAL)/final.def $(ECO_FINAL)/final.odb $(SCAN_CHAINS_BASE)))

m1: m1-base m1-eco
m1-base: $(M1_BUILD)/final/final.gds
m1-eco:  $(ECO_M1_BUILD)/final/final.gds

$(M1_BUILD)/final/final.gds: $(BUILD)/stamps/m1_patch.sha
	$(call metal_patch,$(M1_BUILD),$(FINAL),$(CLK_PERIOD))

$(ECO_M1_BUILD)/final/final.gds: $(BUILD)/stamps/eco_m1_patch.sha
	$(call metal_patch,$(ECO_M1_BUILD),$(ECO_FINAL),$(ECO_PERIOD))

$(M1_BUILD)/final/final.def: $(M1_BUILD)/final/final.gds ;
$(ECO_M1_BUILD)/final/final.def: $(ECO_M1_BUILD)/final/final.gds ;

# Each metal revision's own extraction, for its hand-off views
$(eval $(call content_stamp,m1_parasitics,$(M1_BUILD)/final/final.def $(M1_CFG)))
$(eval $(call content_stamp,eco_m1_parasitics,$(ECO_M1_BUILD)/final/final.def $(ECO_M1_CFG)))

$(M1_BUILD)/parasitics/stamp: $(BUILD)/stamps/m1_parasitics.sha
	$(call signoff_parasitics,$(M1_CFG),$(M1_BUILD)/parasitics)

$(ECO_M1_BUILD)/parasitics/stamp: $(BUILD)/stamps/eco_m1_parasitics.sha
	$(call signoff_parasitics,$(ECO_M1_CFG),$(ECO_M1_BUILD)/parasitics)

# ============================================================================
# Levels laid out anew with register clock gates
# ============================================================================

# Metal revision 1's function, laid out anew with register clock gates from
# synthesis and spare flops behind spare clock gates. Each level's patches in
# eco/ are applied after the metal revision's patch to a copy of the frozen
# RTL and bench, and the level runs the base's stages in its own build
# folder, with its settings as make variables. A level in the B stepping's
# frame copies its pins from the B stepping's final layout, which this make
# builds first; the level's own make holds that layout as it stands (-o),
# since with the level's build folder the ECO round's rule would read the
# wrong layout.
GATED_SETTINGS  = SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_CLOCK_GATE_BITS=4:8 \
                  SYNTH_SDC_EXTRA=constraints/$(DESIGN)_lp_synth.sdc SPARE_CLOCK_GATE=sg13g2_slgcp_1 \
                  REPAIR_SLEW_MARGIN=45 CONTROL_TREE_BUFFERS="sg13g2_buf_8 sg13g2_buf_16" ROUTE_SLEW_LIMIT=0.65 \
                  CLOCK_ROUTING_LAYERS=Metal3-Metal5 SPARE_SITE_REACH=155
B_FRAME         = $(ECO_FINAL)/final.def
B_FRAME_SETTINGS = UTILIZATION_BAND="0.48 0.56" PIN_REFERENCE_DEF=$(B_FRAME)

# PREFIX_DESIGN, _PATCHES, _PERIOD, _FRAME (the layout whose frame the level
# keeps, or empty), _LEVEL_SETTINGS and _CHECKS are set ahead of the call.
# $(call gated_level,PREFIX,NAME)
define gated_level
$(1)_BUILD     ?= build/$$($(1)_DESIGN)
$(1)_SOURCES    = $$($(1)_BUILD)/sources
$(1)_RTL_FILES  = $$(patsubst rtl/%,$$($(1)_SOURCES)/rtl/%,$$(RTL_FILES))
$(1)_CFG        = signoff/$$($(1)_DESIGN).toml
$(1)_SETTINGS   = $$(if $$($(1)_FRAME),-o $$($(1)_FRAME) $$(B_FRAME_SETTINGS)) BUILD=$$($(1)_BUILD) \
                  CLK_PERIOD=$$($(1)_PERIOD) RTL_FILES="$$($(1)_RTL_FILES)" SIGNOFF_CFG=$$($(1)_CFG) \
                  $$(GATED_SETTINGS) $$($(1)_LEVEL_SETTINGS)

.PHONY: $(2) $(2)-sources $(2)-synth $(2)-place $(2)-cts $(2)-route $(2)-paths $(2)-study signoff-checks-$(2)

$$(eval $$(call content_stamp,$(2)_sources,$$(RTL_FILES) $$(wildcard tb/*.sv) $$($(1)_PATCHES)))

$(2)-sources: $$($(1)_SOURCES)/applied

$$($(1)_SOURCES)/applied: $$(BUILD)/stamps/$(2)_sources.sha
	$$(call patched_sources,$$($(1)_SOURCES),$$($(1)_PATCHES))

$(2)-synth: $(2)-sources
	@$$(MAKE) --no-print-directory $$($(1)_SETTINGS) synth

$(2)-place: $(2)-synth $$($(1)_FRAME)
	@$$(MAKE) --no-print-directory $$($(1)_SETTINGS) place

$(2)-cts: $(2)-synth $$($(1)_FRAME)
	@$$(MAKE) --no-print-directory $$($(1)_SETTINGS) cts

$(2)-route: $(2)-synth $$($(1)_FRAME)
	@$$(MAKE) --no-print-directory $$($(1)_SETTINGS) route gds

$(2): $(2)-route

$(2)-paths: $(2)-synth
	@$$(MAKE) --no-print-directory $$($(1)_SETTINGS) path-groups

$(2)-study: $(2)-synth
	@$$(MAKE) --no-print-directory $$($(1)_SETTINGS) route-study

# The level's own extraction, for its hand-off views. Within the level's own
# make the generic rule serves, with the same inputs.
ifneq ($$(BUILD),$$($(1)_BUILD))
$$(eval $$(call content_stamp,$(2)_parasitics,$$($(1)_BUILD)/final/final.def $$($(1)_CFG)))

$$($(1)_BUILD)/parasitics/stamp: $$(BUILD)/stamps/$(2)_parasitics.sha
	$$(call signoff_parasitics,$$($(1)_CFG),$$($(1)_BUILD)/parasitics)
endif

signoff-checks-$(2): $(2)-sources
	$$(call own_checks,$$($(1)_BUILD)/final/final.def,$$($(1)_BUILD),$$($(1)_BUILD)/checks_final,$$($(1)_CHECKS),$$($(1)_SETTINGS))
	$$(call own_checks,$$($(1)_BUILD)/place.def,$$($(1)_BUILD),$$($(1)_BUILD)/checks_place,check-clock-gates check-scan,$$($(1)_SETTINGS))
endef

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every clock gate of the layout has its test enable on scan_en, through
# buffers and inverter pairs, and the layout holds exactly synthesis's gates
# and one spare gate for each spare group. The check must fail on a copy with
# one gate's test enable moved to its enable net, and on one with a gate
# removed.
.PHONY: check-clock-gates check-clock-gates-faults signoff-checks-lp

# Each faulty copy FOLDER/NAME.def must fail CHECK with its finding.
# $(call expect_faults,CHECK,FOLDER,NAME:"FINDING" ...,CHECK_NAME)
define expect_faults
	@for fault in $(3); do \
	    name=$${fault%%:*}; finding=$${fault#*:}; \
	    if $(1) $(2)/$$name.def > $(2)/$$name.log; then \
	        echo "FAIL: the $(4) check passed $$name.def"; exit 1; \
	    fi; \
	    grep -q "$$finding" $(2)/$$name.log \
	        || { echo "FAIL: the $(4) check failed $$name.def without '$$finding'"; exit 1; }; \
	    echo "$(4) check fails $$name.def: $$(grep -m1 "$$finding" $(2)/$$name.log)"; \
	done
endef

# The layout's gates are those of the synthesis that laid it out. A metal
# revision's base layers keep the gates of its frozen level's synthesis.
CLOCK_GATE_NETLIST ?= $(NETLIST)
CLOCK_GATE_CHECK = python3 scripts/check_clock_gates.py --netlist $(CLOCK_GATE_NETLIST)
CLOCK_GATE_FAULTS = test_enable_moved:"not on scan_en" gate_removed:"is not in the layout"

check-clock-gates: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(CLOCK_GATE_CHECK) $(CHECK_DEF) > $(CHECK_DIR)/clock_gates.log; status=$$?; \
	    cat $(CHECK_DIR)/clock_gates.log; [ $$status -eq 0 ] && grep -q '^CLOCK GATE CHECK PASS' $(CHECK_DIR)/clock_gates.log

check-clock-gates-faults: check-clock-gates
	@mkdir -p $(CHECK_DIR)/gate_faults
	$(CLOCK_GATE_CHECK) $(CHECK_DEF) --write-faults $(CHECK_DIR)/gate_faults
	$(call expect_faults,$(CLOCK_GATE_CHECK),$(CHECK_DIR)/gate_faults,$(CLOCK_GATE_FAULTS),clock gate)
	@echo "CLOCK GATE FAULTS PASS: every faulty layout fails"

# The ten macros' places and orientations and the supply pins equal the B
# stepping's. The check must fail on a copy with a macro moved by one site,
# and on one with a supply pin shape moved.
.PHONY: check-dropin check-dropin-faults

DROPIN_REFERENCE ?= $(ECO_FINAL)/final.def
DROPIN_CHECK     = python3 scripts/check_dropin.py --reference $(DROPIN_REFERENCE) $(addprefix --master ,$(SRAM_MASTERS))
DROPIN_FAULTS    = macro_moved:"FAIL: macro " supply_moved:"FAIL: supply pins differ"

check-dropin: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(DROPIN_CHECK) $(CHECK_DEF) > $(CHECK_DIR)/dropin.log; status=$$?; \
	    cat $(CHECK_DIR)/dropin.log; [ $$status -eq 0 ] && grep -q '^DROP-IN CHECK PASS' $(CHECK_DIR)/dropin.log

check-dropin-faults: check-dropin
	@mkdir -p $(CHECK_DIR)/dropin_faults
	$(DROPIN_CHECK) $(CHECK_DEF) --write-faults $(CHECK_DIR)/dropin_faults
	$(call expect_faults,$(DROPIN_CHECK),$(CHECK_DIR)/dropin_faults,$(DROPIN_FAULTS),drop-in)
	@echo "DROP-IN FAULTS PASS: every faulty layout fails"

# A level with an outline of its own keeps the low-power revision's ports:
# names, directions and widths. The check must fail on a copy with one port
# renamed.
.PHONY: check-ports check-ports-faults

PORTS_REFERENCE ?= $(LP_BUILD)/final/final.def
PORTS_CHECK      = python3 scripts/check_dropin.py --ports --reference $(PORTS_REFERENCE)
PORTS_FAULTS     = port_renamed:"FAIL: port "

check-ports: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(PORTS_CHECK) $(CHECK_DEF) > $(CHECK_DIR)/ports.log; status=$$?; \
	    cat $(CHECK_DIR)/ports.log; [ $$status -eq 0 ] && grep -q '^PORT CHECK PASS' $(CHECK_DIR)/ports.log

check-ports-faults: check-ports
	@mkdir -p $(CHECK_DIR)/ports_faults
	$(PORTS_CHECK) $(CHECK_DEF) --write-faults $(CHECK_DIR)/ports_faults
	$(call expect_faults,$(PORTS_CHECK),$(CHECK_DIR)/ports_faults,$(PORTS_FAULTS),port)
	@echo "PORT FAULTS PASS: every faulty layout fails"

# The level's own checks on its final layout, with its chain list, RTL and
# spare clock gates, and equivalence of the synthesized and final netlists
# with synthesis's gating hints; the clock gate check and the scan shift run
# on the placed layout too. The drop-in check of a level in the B stepping's
# frame compares macros and supply pins, that of a level with an outline of
# its own the ports alone.
gated_checks     = $(patsubst check-clock,check-clock-faults,$(patsubst check-floorplan,check-floorplan-faults, \
                   $(FINAL_CHECKS:check-spares=check-spares-faults))) check-clock-gates-faults $(1) \
                   check-equiv-synth check-equiv-place

# ============================================================================
# Low-power revision
# ============================================================================

# Metal revision 1's function at 7.5 ns in the B stepping's frame. Power
# patches in eco/ (power_*.patch) are applied after the metal revision's
# patch. Its clock gates add a level to the tree below the trunk, so the
# trunk takes a step of 440 um, five buffers to the released levels' six, to
# bring the mean clk arrival to the B stepping's.
LP_DESIGN         = $(DESIGN)_lp
LP_PATCHES        = $(M1_PATCH) $(sort $(wildcard eco/power_*.patch))
LP_PERIOD         = 7.5
LP_FRAME          = $(B_FRAME)
LP_LEVEL_SETTINGS = TRUNK_STEP=440
LP_CHECKS         = $(call gated_checks,check-dropin-faults)

$(eval $(call gated_level,LP,lp))

# ============================================================================
# 150 MHz grade
# ============================================================================

# Metal revision 1's function with the low-power revision's clock gating,
# laid out anew at 6.667 ns in the B stepping's frame. Speed patches in eco/
# (speed_*.patch) are applied after the metal revision's patch. Synthesis
# maps for 1.0 ns below the layout period, as the released levels do. The
# placement's repair aims at the path analysis's screen of +0.8 ns and the
# later repairs at +0.45 ns. The trunk has the low-power revision's five
# buffers. FAST_EXTRA takes a trial's settings on top.
FAST_DESIGN         = $(DESIGN)_fast
FAST_PATCHES        = $(M1_PATCH) $(sort $(wildcard eco/speed_*.patch))
FAST_PERIOD         = 6.667
FAST_SYNTH_PERIOD  ?= 5.667
FAST_FRAME          = $(B_FRAME)
FAST_LEVEL_SETTINGS = SYNTH_PERIOD=$(FAST_SYNTH_PERIOD) PLACE_SETUP_MARGIN=0.8 SETUP_MARGIN=0.45 TRUNK_STEP=440 $(FAST_EXTRA)
FAST_CHECKS         = $(LP_CHECKS)

$(eval $(call gated_level,FAST,fast))

# ============================================================================
# Compact derivative
# ============================================================================

# The low-power revision's function, clock gating and 7.5 ns clock, laid out
# anew in a 1.6:1 outline of 292 rows by 3,679 sites (die 1,785.12 by
# 1,118.88 um). Synthesis maps at 6.5 ns, as for the low-power revision.
# Area patches in eco/ (compact_*.patch) are applied after the metal
# revision's patch. The macros stand in the east_snapshots arrangement, with
# a partial placement blockage over the corridor's hot spot between the two
# middle pairs (trial b10). Placement fills up to 72% of a bin and repairs
# slew to the transition limit, and its setup repair aims at the +0.8 ns
# screen of placed slack that detailed routing waits for. COMPACT_ARRANGEMENT
# and COMPACT_HOT_SPOTS take a study's arrangement and hot spots, and
# COMPACT_EXTRA a trial's settings on top.
COMPACT_DESIGN         = $(DESIGN)_compact
COMPACT_PATCHES        = $(M1_PATCH) $(sort $(wildcard eco/compact_*.patch))
COMPACT_PERIOD         = 7.5
COMPACT_FRAME          =
COMPACT_ARRANGEMENT   ?= east_snapshots
COMPACT_HOT_SPOTS     ?= 700 420 890 530 50
COMPACT_LEVEL_SETTINGS = CORE_WIDTH=1765.92 CORE_HEIGHT=1103.76 FLOORPLAN_ARRANGEMENT=$(COMPACT_ARRANGEMENT) \
                         UTILIZATION_BAND="0.68 0.78" PLACE_DENSITY=0.72 HOT_SPOT_BLOCKAGES="$(COMPACT_HOT_SPOTS)" \
                         PLACE_DESIGN_RULES=1 PLACE_SETUP_MARGIN=0.8 CHECK_UTILIZATION="70 76" $(COMPACT_EXTRA)
COMPACT_CHECKS         = $(call gated_checks,check-ports-faults)

$(eval $(call gated_level,COMPACT,compact))

# ============================================================================
# Metal revision 1 of the compact derivative
# ============================================================================

# STATUS.RES_SAT on the compact derivative's spare cells. The patched RTL
# (eco/res_sat.patch after the compact derivative's patches) is synthesized
# with the compact derivative's settings in the level's own build folder, and
# that one netlist serves both the patch stage and the early sign-off. The
# patch stage works on the compact derivative's final layout as make rebuilds
# it; the two new registers take both flops of the spare group nearest the
# clip decision, whose gate enable is wired high.
.PHONY: compact-m1 compact-m1-sources compact-m1-synth signoff-checks-compact-m1

COMPACT_M1_DESIGN    = $(DESIGN)_compact_m1
COMPACT_M1_PATCHES   = $(COMPACT_PATCHES) eco/res_sat.patch
COMPACT_M1_BUILD     = build/$(COMPACT_M1_DESIGN)
COMPACT_M1_SOURCES   = $(COMPACT_M1_BUILD)/sources
COMPACT_M1_RTL_FILES = $(patsubst rtl/%,$(COMPACT_M1_SOURCES)/rtl/%,$(RTL_FILES))
COMPACT_M1_NETLIST   = $(COMPACT_M1_BUILD)/synth/synth.v
COMPACT_M1_CFG       = signoff/$(COMPACT_M1_DESIGN).toml
COMPACT_M1_SETTINGS  = BUILD=$(COMPACT_M1_BUILD) CLK_PERIOD=$(COMPACT_PERIOD) RTL_FILES="$(COMPACT_M1_RTL_FILES)" \
                       SIGNOFF_CFG=$(COMPACT_M1_CFG) $(GATED_SETTINGS) $(COMPACT_LEVEL_SETTINGS)
COMPACT_FINAL        = $(COMPACT_BUILD)/final

$(eval $(call content_stamp,compact_m1_sources,$(RTL_FILES) $(wildcard tb/*.sv) $(COMPACT_M1_PATCHES)))

compact-m1-sources: $(COMPACT_M1_SOURCES)/applied

$(COMPACT_M1_SOURCES)/applied: $(BUILD)/stamps/compact_m1_sources.sha
	$(call patched_sources,$(COMPACT_M1_SOURCES),$(COMPACT_M1_PATCHES))

compact-m1-synth: compact-m1-sources
	@$(MAKE) --no-print-directory $(COMPACT_M1_SETTINGS) synth

# The patch stage's router and mode views take the compact derivative's
# settings, given to its commands as environment.
COMPACT_M1_OPTIONS = --one-group --open-gate --local-controls --group-anchor u_clean.update_clip_s6 --drive-new-outputs sg13g2_buf_4

# The patched synthesis comes first, so that the patch stage's stamp reads
# the netlist that it made.
compact-m1: compact-m1-synth
	@$(MAKE) --no-print-directory $(COMPACT_M1_BUILD)/final/final.gds

ifneq ($(BUILD),$(COMPACT_M1_BUILD))
$(eval $(call content_stamp,compact_m1_patch,$(PATCH_SCRIPTS) $(FLOW_COMMON) $(TOOL_SETTINGS) $(COMPACT_BUILD)/synth/synth.v \
    $(COMPACT_M1_NETLIST) $(COMPACT_FINAL)/final.def $(COMPACT_FINAL)/final.odb $(COMPACT_BUILD)/scan_chains.tsv))

$(COMPACT_M1_BUILD)/final/final.gds: $(BUILD)/stamps/compact_m1_patch.sha
	$(call metal_patch,$(COMPACT_M1_BUILD),$(COMPACT_FINAL),$(COMPACT_PERIOD),$(COMPACT_BUILD)/synth/synth.v, \
	    $(COMPACT_M1_NETLIST),$(COMPACT_BUILD)/scan_chains.tsv,$(COMPACT_M1_OPTIONS),$(GATED_SETTINGS) $(COMPACT_LEVEL_SETTINGS))

$(COMPACT_M1_BUILD)/final/final.def: $(COMPACT_M1_BUILD)/final/final.gds ;

# The level's own extraction, for its hand-off views
$(eval $(call content_stamp,compact_m1_parasitics,$(COMPACT_M1_BUILD)/final/final.def $(COMPACT_M1_CFG)))

$(COMPACT_M1_BUILD)/parasitics/stamp: $(BUILD)/stamps/compact_m1_parasitics.sha
	$(call signoff_parasitics,$(COMPACT_M1_CFG),$(COMPACT_M1_BUILD)/parasitics)
endif

# The compact derivative's checks on the patched layout, with the level's
# chain list, patch plan and RTL: the spare check holds the opened gate and
# the spares to the compact derivative's cells and places, the clock gate
# check holds the base layers to the compact derivative's synthesis, and the
# port check compares with the compact derivative's final layout. The layout
# is proved equal to the patched RTL in two steps, the patched synthesis
# against the RTL and the layout against that synthesis. A direct proof with
# the compact derivative's hints left 58 multiplier bits undecided after 40
# minutes and 37 after 113, since the base layers come from the compact
# derivative's synthesis and the patched RTL's reference numbers its cells
# differently.
COMPACT_M1_CHECKS    ?= $(filter-out check-equiv-place,$(COMPACT_CHECKS)) check-equiv-patch-faults
COMPACT_M1_CHECK_DIR ?= $(COMPACT_M1_BUILD)/checks_final

signoff-checks-compact-m1: compact-m1-sources
	$(call own_checks,$(COMPACT_M1_BUILD)/final/final.def,$(COMPACT_M1_BUILD),$(COMPACT_M1_CHECK_DIR), \
	    $(COMPACT_M1_CHECKS),$(COMPACT_M1_SETTINGS) \
	    SCAN_CHAINS=$(COMPACT_M1_BUILD)/scan_chains.tsv SPARES_SAME_AS=$(COMPACT_FINAL)/final.def \
	    SPARES_PLAN=$(COMPACT_M1_BUILD)/patch/plan.json PORTS_REFERENCE=$(COMPACT_FINAL)/final.def \
	    CLOCK_GATE_NETLIST=$(COMPACT_BUILD)/synth/synth.v)
	@$(MAKE) --no-print-directory check-res-sat-faults
	@$(MAKE) --no-print-directory check-ctrl-flags
	@$(MAKE) --no-print-directory compact-m1-paths
	@$(MAKE) --no-print-directory patch-report LEVEL_BUILD=$(COMPACT_M1_BUILD) LEVEL=$(COMPACT_M1_DESIGN) \
	    RELEASE_LEVEL=$(COMPACT_DESIGN) RELEASE_NAME="the compact derivative" \
	    PATCH_REPORT_EXTRA="--chains $(COMPACT_M1_BUILD)/scan_chains.tsv --spares-report $(COMPACT_M1_CHECK_DIR)/spares.rpt"

# ----------------------------------------------------------------------------
# RES_SAT faulty copies and the STATUS flag module test
# ----------------------------------------------------------------------------

# Each faulty copy of the RES_SAT logic (scripts/res_sat_faults.py names them)
# must fail its bench test on the patched RTL of the compact derivative's
# metal revision, and the good RTL must pass every one of those tests. The
# flag module test must pass on both levels and fail on each level's copy in
# which a STATUS clear wins over a set in the same cycle.
.PHONY: check-res-sat-faults check-ctrl-flags

RES_SAT_FAULT_DIR ?= $(COMPACT_M1_BUILD)/res_sat_faults

check-res-sat-faults: compact-sources compact-m1-sources
	@mkdir -p $(RES_SAT_FAULT_DIR)
	@python3 scripts/res_sat_faults.py $(COMPACT_M1_SOURCES) $(COMPACT_SOURCES) $(RES_SAT_FAULT_DIR) \
	    --models "$(CELL_MODELS)" --period $(COMPACT_PERIOD) \
	    --simulate '$(call CHECK_SIM_RUN,{files},{top},{plusargs})'

# The register module alone: every sticky flag set, held, cleared, and set in
# the same cycle as a STATUS write of 1, with the level's count of flags
# $(call ctrl_flags_run,RTL_FILES,FLAGS,FOLDER)
define ctrl_flags_run
	@mkdir -p $(3)
	@printf '%s\n' tests/ctrl_regs_flags_tb.sv $(1) $(CELL_MODELS) > $(3)/files.f
	@$(call CHECK_SIM_RUN,$(3)/files.f,ctrl_regs_flags_tb,+flags=$(2)) > $(3)/flags.log 2>&1; status=$$?; \
	    grep -E '^(decode|ERROR|CTRL REGS FLAGS)' $(3)/flags.log; \
	    [ $$status -eq 0 ] && grep -q '^CTRL REGS FLAGS PASS' $(3)/flags.log
endef

CTRL_FLAGS_DIR ?= $(COMPACT_M1_BUILD)/ctrl_flags

check-ctrl-flags: compact-sources compact-m1-sources
	$(call ctrl_flags_run,$(COMPACT_RTL_FILES),6,$(CTRL_FLAGS_DIR)/compact)
	$(call ctrl_flags_run,$(COMPACT_M1_RTL_FILES),7,$(CTRL_FLAGS_DIR)/compact_m1)

# Setup at the slow corner and hold at the fast corner into the two new
# registers, beside the residual register of the subtract stage that the clip
# register follows
.PHONY: compact-m1-paths

COMPACT_M1_FLOPS = $(shell python3 -c "import json; print(' '.join(entry['instance'] for entry in \
                   json.load(open('$(COMPACT_M1_BUILD)/patch/plan.json'))['spares_used'] \
                   if entry['role'].startswith('register ')))" 2>/dev/null)

compact-m1-paths: $(COMPACT_M1_BUILD)/final/final.gds
	@test -n "$(COMPACT_M1_FLOPS)" || { echo "the patch plan names no new register"; exit 1; }
	$(GATED_SETTINGS) $(COMPACT_LEVEL_SETTINGS) BUILD_DIR=$(COMPACT_M1_BUILD) CLK_PERIOD=$(COMPACT_PERIOD) \
	    PATCH_LAYOUT=$(COMPACT_M1_BUILD)/final PATCH_FLOPS="$(COMPACT_M1_FLOPS)" \
	    PATCH_COMPARE="u_clean.u_datapath.residual_s6*/D" PATCH_PATHS_REPORT=$(COMPACT_M1_BUILD)/reports/patch_paths.rpt \
	    $(call PNR_RUN,scripts/patch_paths.tcl,$(COMPACT_M1_BUILD)/logs/patch_paths.log) > /dev/null 2>&1 \
	    || { tail -20 $(COMPACT_M1_BUILD)/logs/patch_paths.log; exit 1; }
	@grep -h '^patch_paths:' $(COMPACT_M1_BUILD)/logs/patch_paths.log

# Global route of the placed layout with the flow's layers and adjustments:
# overflow, wire length and timing on the global routes, and the congestion
# map drawn from the router's report of the gcell edges over capacity.
.PHONY: route-study

SRAM_LEFS    = $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
STUDY_TITLE ?= $(notdir $(BUILD))

route-study: $(BUILD)/place.odb
	$(call PNR_RUN,scripts/route_study.tcl,$(BUILD)/logs/study.log) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/study.log; exit 1; }
	@grep -h -E '^Total |GRT-9011|GRT-0018' $(BUILD)/logs/study.log | sed 's/^\[INFO GRT-[0-9]*\] //'
	@grep -h 'study_groute: slow *setup' $(BUILD)/logs/study.log
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(BUILD)/place.def --congestion $(BUILD)/reports/study_congestion.rpt \
	    $(addprefix --lef ,$(SRAM_LEFS)) --title "$(STUDY_TITLE)" --output $(BUILD)/congestion_map.png

# Worst transition at the slow corner in both modes, on the sign-off
# command's extraction of a level's final layout. TRANSITION_BUILD names the
# level's build folder (build/digenite_dop_compact, for example).
.PHONY: worst-transition

TRANSITION_BUILD ?= $(BUILD)

worst-transition: $(TRANSITION_BUILD)/parasitics/stamp
	@mkdir -p $(TRANSITION_BUILD)/reports $(TRANSITION_BUILD)/logs
	@for pair in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	    mode=$${pair%%:*}; sdc=$${pair#*:}; \
	    BUILD_DIR=$(TRANSITION_BUILD) TRANSITION_MODE=$$mode MODE_SDC=$$sdc RULES_SDC=$(RULES_SDC) \
	        openroad -exit -no_splash -threads $(CHECK_THREADS) -log $(TRANSITION_BUILD)/logs/worst_transition_$$mode.log \
	        scripts/worst_transition.tcl > /dev/null 2>&1 \
	        || { tail -20 $(TRANSITION_BUILD)/logs/worst_transition_$$mode.log; exit 1; }; \
	    grep -h '^worst transition' $(TRANSITION_BUILD)/logs/worst_transition_$$mode.log; \
	done

# Nets of a metal revision against its released level: new, reconnected, and
# with moved wires only, with those beside the patch plan listed by name
# (the compact derivative's metal revision by default).
.PHONY: net-diff

NET_DIFF_RELEASED ?= $(COMPACT_FINAL)/final.def
NET_DIFF_REVISION ?= $(COMPACT_M1_BUILD)/final/final.def
NET_DIFF_PLAN     ?= $(COMPACT_M1_BUILD)/patch/plan.json

net-diff:
	python3 scripts/def_net_diff.py $(NET_DIFF_RELEASED) $(NET_DIFF_REVISION) --plan $(NET_DIFF_PLAN)

# Setup endpoints of one stage grouped by pipeline stage, with the worst
# path of each group split into logic, wire and clock
.PHONY: path-groups

PATH_STAGE  ?= cts
PATH_SCREEN ?= 0.8

path-groups: $(BUILD)/$(PATH_STAGE).odb
	PATH_STAGE=$(PATH_STAGE) PATH_SCREEN=$(PATH_SCREEN) \
	    $(call PNR_RUN,scripts/path_groups.tcl,$(BUILD)/logs/path_groups_$(PATH_STAGE).log) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/logs/path_groups_$(PATH_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/path_groups_$(PATH_STAGE).rpt

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, abstract, netlist, and each corner's parasitics, timing view and
# constraints of both modes, of one revision's final layout. REVISION=eco,
# m1 or eco_m1 takes that level's layout, sign-off extraction and period.
.PHONY: views views-eco views-m1 views-eco-m1 views-lp views-fast views-compact views-compact-m1 views-check views-check-sdc summary signoff signoff-checks signoff-checks-eco

REVISION        ?= base
ifeq ($(REVISION),base)
VIEWS_BUILD     ?= $(BUILD)
VIEWS_PERIOD     = $(CLK_PERIOD)
else ifeq ($(REVISION),eco)
VIEWS_BUILD     ?= $(ECO_BUILD)
VIEWS_PERIOD     = $(ECO_PERIOD)
else ifeq ($(REVISION),m1)
VIEWS_BUILD     ?= $(M1_BUILD)
VIEWS_PERIOD     = $(CLK_PERIOD)
else ifeq ($(REVISION),eco_m1)
VIEWS_BUILD     ?= $(ECO_M1_BUILD)
VIEWS_PERIOD     = $(ECO_PERIOD)
else ifeq ($(REVISION),lp)
VIEWS_BUILD     ?= $(LP_BUILD)
VIEWS_PERIOD     = $(LP_PERIOD)
else ifeq ($(REVISION),fast)
VIEWS_BUILD     ?= $(FAST_BUILD)
VIEWS_PERIOD     = $(FAST_PERIOD)
else ifeq ($(REVISION),compact)
VIEWS_BUILD     ?= $(COMPACT_BUILD)
VIEWS_PERIOD     = $(COMPACT_PERIOD)
else ifeq ($(REVISION),compact_m1)
VIEWS_BUILD     ?= $(COMPACT_M1_BUILD)
VIEWS_PERIOD     = $(COMPACT_PERIOD)
else
$(error REVISION is base, eco, m1, eco_m1, lp, fast, compact or compact_m1, not $(REVISION))
endif

VIEWS_FINAL      = $(VIEWS_BUILD)/final
VIEWS_DIR       ?= $(VIEWS_BUILD)/views
VIEWS_PARASITICS ?= $(VIEWS_BUILD)/parasitics
VIEW_CORNERS     = slow typ fast
VIEW_MODES       = func shift
VIEWS_SDC        = $(VIEWS_DIR)/work/$(DESIGN)_func_views.sdc
VIEW_FILES       = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
                   $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
                   $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef) \
                   $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))

# Each view corner with its sign-off extraction, and each mode with its
# constraints, as VIEW:FILE
view_spef        = $(VIEWS_PARASITICS)/parasitics/$(filter $(1)_%,$(PARASITIC_CORNERS)).spef
VIEW_SPEFS       = $(foreach corner,$(VIEW_CORNERS),$(corner):$(call view_spef,$(corner)))
VIEW_MODE_SDCS   = func:$(FUNC_SDC) shift:$(SHIFT_SDC)
VIEWS_ENV        = BUILD_DIR=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_DIR) CLK_PERIOD=$(VIEWS_PERIOD)

views-eco:
	@$(MAKE) --no-print-directory views REVISION=eco

views-m1:
	@$(MAKE) --no-print-directory views REVISION=m1

views-eco-m1:
	@$(MAKE) --no-print-directory views REVISION=eco_m1

views-lp:
	@$(MAKE) --no-print-directory views REVISION=lp

views-fast:
	@$(MAKE) --no-print-directory views REVISION=fast

views-compact:
	@$(MAKE) --no-print-directory views REVISION=compact

views-compact-m1:
	@$(MAKE) --no-print-directory views REVISION=compact_m1

views: $(VIEWS_FINAL)/final.gds $(VIEWS_FINAL)/final.def $(VIEWS_PARASITICS)/stamp
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
	cp $(VIEWS_FINAL)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(VIEWS_FINAL)/final.v   $(VIEWS_DIR)/$(DESIGN).v
	@echo "writing view abstract"
	@VIEW=abstract $(VIEWS_ENV) $(call PNR_RUN,flow/views.tcl,$(VIEWS_DIR)/logs/abstract.log) > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

# Timing views
# Each corner is written in a session of its own, with only its own Liberty
# and extraction loaded: with several corners in one session the fast view
# takes the slow clock-to-output and hides hold misses at the top. The
# driving cells are dropped, since one on clk would enter every arc.
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $(VIEWS_SDC)
	@for pair in $(VIEW_SPEFS); do \
	    view=$${pair%%:*}; spef=$${pair#*:}; \
	    echo "writing view $$view from $$spef"; \
	    cp $$spef $(VIEWS_DIR)/$(DESIGN)_$$view.spef || exit 1; \
	    VIEW=$$view VIEWS_SPEF=$$spef VIEWS_SDC=$(VIEWS_SDC) $(VIEWS_ENV) \
	        $(call PNR_RUN,flow/views.tcl,$(VIEWS_DIR)/logs/$$view.log) > /dev/null 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/logs/$$view.log; exit 1; }; \
	done

# Constraints
# Each mode is written at each corner in a session of its own, with only that
# corner's Liberty and extraction, so that every port delay holds that
# corner's early or late clock arrival at its reference register. These
# sessions run in OpenROAD, where the sign-off times the constraints. The
# layout tool takes another branch of the sign-off helper, which picked another
# reference register there, with arrivals up to 4 ps apart at the slow corner.
	@for pair in $(VIEW_MODE_SDCS); do \
	    mode=$${pair%%:*}; sdc=$${pair#*:}; \
	    for corner_pair in $(VIEW_SPEFS); do \
	        view=$${corner_pair%%:*}; spef=$${corner_pair#*:}; \
	        echo "writing constraints of mode $$mode at corner $$view"; \
	        VIEW_MODE=$$mode VIEW=$$view VIEW_CORNER=$$(basename $$spef .spef) VIEWS_MODE_SDC=$$sdc \
	            VIEWS_SPEF=$$spef $(VIEWS_ENV) openroad -exit -no_splash -threads $(THREADS) \
	            -log $(VIEWS_DIR)/logs/sdc_$${mode}_$$view.log flow/views_sdc.tcl > /dev/null 2>&1 \
	            || { tail -20 $(VIEWS_DIR)/logs/sdc_$${mode}_$$view.log; exit 1; }; \
	    done; \
	done
	@$(MAKE) --no-print-directory views-check

# Checks of the views in VIEWS_DIR; every check runs, and the target fails at
# the end if any of them failed. The constraint checks run on a line of their
# own, away from the others, so that make -n starts none of them.
VIEWS_FAILED = $(VIEWS_DIR)/logs/checks_failed.txt

views-check:
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	        sta -no_splash -exit flow/views_liberty_check.tcl > $(VIEWS_DIR)/logs/check_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|LIBERTY CHECK|Error)' $(VIEWS_DIR)/logs/check_$$corner.log | sed "s/^/$$corner: /"; \
	    [ $$status -eq 0 ] && grep -q '^LIBERTY CHECK PASS' $(VIEWS_DIR)/logs/check_$$corner.log || failed="$$failed $$corner"; \
	done; \
	VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEW_DEF=$(VIEWS_FINAL)/final.def \
	    openroad -exit -no_splash -threads 1 -log $(VIEWS_DIR)/logs/check_abstract.log \
	    flow/views_lef_check.tcl > /dev/null 2>&1; status=$$?; \
	grep -E '^(size|signal pins|PASS|FAIL|LEF CHECK|Error)' $(VIEWS_DIR)/logs/check_abstract.log | sed 's/^/abstract: /'; \
	[ $$status -eq 0 ] && grep -q '^LEF CHECK PASS' $(VIEWS_DIR)/logs/check_abstract.log || failed="$$failed abstract"; \
	echo "$$failed" > $(VIEWS_FAILED)
	@$(MAKE) --no-print-directory views-check-sdc || echo " constraints" >> $(VIEWS_FAILED)
	@failed=$$(tr -d '\n' < $(VIEWS_FAILED)); \
	[ -z "$$failed" ] || { echo "view checks failed:$$failed"; exit 1; }

# File list
	@cd $(VIEWS_DIR) || exit 1; status=0; \
	for file in $(VIEW_FILES); do \
	    if [ -s $$file ]; then stat -c '%12s  %n' $$file; else echo "$$file is missing or empty"; status=1; fi; \
	done > files.txt; cat files.txt; exit $$status

# Each mode's hand-off constraints at each corner, read back in a fresh
# session and timed on the final netlist with that corner's Liberty and
# extraction, against the block's own constraints timed the same way in a
# session of their own. The checks run four at a time, one thread each.
VIEW_SDC_CHECKS  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDC_LOGS    = $(VIEW_SDC_CHECKS:%=$(VIEWS_DIR)/logs/check_sdc_%.log)
VIEW_OWN_func    = $(FUNC_SDC) $(RULES_SDC)
VIEW_OWN_shift   = $(SHIFT_SDC) $(RULES_SDC)

views-check-sdc:
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@$(MAKE) --no-print-directory -j 4 $(VIEW_SDC_LOGS)
	@failed=""; \
	for check in $(VIEW_SDC_CHECKS); do \
	    log=$(VIEWS_DIR)/logs/check_sdc_$$check.log; \
	    grep -E '^(FAIL|SLACK|SDC CHECK|Error)' $$log | sed "s/^/$$check: /"; \
	    grep -q '^SDC CHECK PASS' $$log || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "constraint checks failed:$$failed"; exit 1; }

# The log holds the verdict, so the recipe always ends well and the log stays.
$(VIEW_SDC_LOGS): $(VIEWS_DIR)/logs/check_sdc_%.log: FORCE
	@mode=$(word 1,$(subst _, ,$*)); view=$(word 2,$(subst _, ,$*)); \
	period=""; [ $$mode = func ] && period="VIEW_PERIOD=$(VIEWS_PERIOD)"; \
	session="VIEW_MODE=$$mode VIEW_CORNER=$$view VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$$view.spef"; \
	rm -f $(VIEWS_DIR)/work/$*_own_slacks.tsv $(VIEWS_DIR)/work/$*_slacks.tsv; \
	env $$session CLK_PERIOD=$(VIEWS_PERIOD) VIEW_OWN_SDC="$(VIEW_OWN_$(word 1,$(subst _, ,$*)))" \
	    VIEW_SLACKS=$(VIEWS_DIR)/work/$*_own_slacks.tsv \
	    openroad -exit -no_splash -threads 1 flow/views_sdc_check.tcl > $(VIEWS_DIR)/logs/check_own_$*.log 2>&1; \
	env $$session $$period VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$*.sdc \
	    VIEW_RAW_SDC=$(VIEWS_DIR)/work/$*_raw.sdc VIEW_FACTS=$(VIEWS_DIR)/work/$*_sdc_facts.tcl \
	    VIEW_SDC_REWRITTEN=$(VIEWS_DIR)/work/$*_read_back.sdc VIEW_SLACKS=$(VIEWS_DIR)/work/$*_slacks.tsv \
	    VIEW_OWN_SLACKS=$(VIEWS_DIR)/work/$*_own_slacks.tsv \
	    openroad -exit -no_splash -threads 1 flow/views_sdc_check.tcl > $@ 2>&1; true

# ----------------------------------------------------------------------------
# Timing and IR summary
# ----------------------------------------------------------------------------

# Each level's whole sign-off run and the project's own reports, with the
# run id and commit that name its figures. SUMMARY_REVISIONS names the levels.
SUMMARY_DOC          = doc/timing_summary.rst
SUMMARY_REVISIONS   ?= base eco m1 eco_m1 lp fast compact compact_m1
SUMMARY_COMMIT      ?= $(shell git rev-parse --short HEAD)
SUMMARY_RUN_base    ?= build/signoff/$(DESIGN)
SUMMARY_RUN_eco     ?= build/signoff/$(ECO_DESIGN)
SUMMARY_LAYOUT_base ?= $(BUILD)
SUMMARY_LAYOUT_eco  ?= $(ECO_BUILD)
SUMMARY_RUN_m1      ?= build/signoff/$(M1_DESIGN)
SUMMARY_RUN_eco_m1  ?= build/signoff/$(ECO_M1_DESIGN)
SUMMARY_LAYOUT_m1   ?= $(M1_BUILD)
SUMMARY_LAYOUT_eco_m1 ?= $(ECO_M1_BUILD)
SUMMARY_CONFIG_base  = $(SIGNOFF_CFG)
SUMMARY_CONFIG_eco   = $(ECO_CFG)
SUMMARY_CONFIG_m1    = $(M1_CFG)
SUMMARY_CONFIG_eco_m1 = $(ECO_M1_CFG)
SUMMARY_RUN_lp      ?= build/signoff/$(LP_DESIGN)
SUMMARY_LAYOUT_lp   ?= $(LP_BUILD)
SUMMARY_CONFIG_lp    = $(LP_CFG)
SUMMARY_ID_lp       ?= $(notdir $(SUMMARY_RUN_lp))
SUMMARY_COMMIT_lp   ?= $(SUMMARY_COMMIT)
SUMMARY_RUN_fast    ?= build/signoff/$(FAST_DESIGN)
SUMMARY_LAYOUT_fast ?= $(FAST_BUILD)
SUMMARY_CONFIG_fast  = $(FAST_CFG)
SUMMARY_ID_fast     ?= $(notdir $(SUMMARY_RUN_fast))
SUMMARY_COMMIT_fast ?= $(SUMMARY_COMMIT)
SUMMARY_RUN_compact ?= build/signoff/$(COMPACT_DESIGN)
SUMMARY_LAYOUT_compact ?= $(COMPACT_BUILD)
SUMMARY_CONFIG_compact = $(COMPACT_CFG)
SUMMARY_ID_compact  ?= $(notdir $(SUMMARY_RUN_compact))
SUMMARY_COMMIT_compact ?= $(SUMMARY_COMMIT)
SUMMARY_RUN_compact_m1 ?= build/signoff/$(COMPACT_M1_DESIGN)
SUMMARY_LAYOUT_compact_m1 ?= $(COMPACT_M1_BUILD)
SUMMARY_CONFIG_compact_m1 = $(COMPACT_M1_CFG)
SUMMARY_ID_compact_m1 ?= $(notdir $(SUMMARY_RUN_compact_m1))
SUMMARY_COMMIT_compact_m1 ?= $(SUMMARY_COMMIT)
SUMMARY_ID_base     ?= $(notdir $(SUMMARY_RUN_base))
SUMMARY_ID_eco      ?= $(notdir $(SUMMARY_RUN_eco))
SUMMARY_ID_m1       ?= $(notdir $(SUMMARY_RUN_m1))
SUMMARY_ID_eco_m1   ?= $(notdir $(SUMMARY_RUN_eco_m1))
SUMMARY_COMMIT_base ?= $(SUMMARY_COMMIT)
SUMMARY_COMMIT_eco  ?= $(SUMMARY_COMMIT)
SUMMARY_COMMIT_m1   ?= $(SUMMARY_COMMIT)
SUMMARY_COMMIT_eco_m1 ?= $(SUMMARY_COMMIT)

summary:
	$(PYTHON_EXE) scripts/write_summary.py --output $(SUMMARY_DOC) \
	    $(foreach revision,$(SUMMARY_REVISIONS),--revision $(revision) $(SUMMARY_RUN_$(revision)) \
	        $(SUMMARY_LAYOUT_$(revision)) $(SUMMARY_CONFIG_$(revision)) $(SUMMARY_ID_$(revision)) \
	        $(SUMMARY_COMMIT_$(revision)))

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the checkout to GDS: the base first, the ECO round on it,
# then the patch stage on each into its metal revision, the low-power
# revision and the 150 MHz grade laid out anew, the compact derivative and
# the patch stage on it into its metal revision, then the eight released
# final DEFs against their recorded hashes, each level with the sign-off
# command whole and the project's own checks on its final layout. Every part runs, and the target fails at the
# end if any of them failed. SIGNOFF_FLAGS passes --release or --record. The
# sign-off command stays on a line of its own, away from $(MAKE), so that
# make -n never starts it.
SIGNOFF_JOBS    ?= 12
SIGNOFF_FLAGS   ?=
SIGNOFF_FAILED   = $(BUILD)/reports/signoff_failed.txt
FINAL_CHECKS     = check-clock check-floorplan check-scan check-reset check-spares check-coef-reset-layout
FINAL_CHECK_DIR  = $(BUILD)/checks_final

signoff: $(FINAL)/final.gds
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks || echo "own-checks-$(DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory eco || echo "build-$(ECO_DESIGN)" >> $(SIGNOFF_FAILED)
	signoff run $(ECO_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(ECO_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-eco || echo "own-checks-$(ECO_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory m1 || echo "build-$(M1_DESIGN)-and-$(ECO_M1_DESIGN)" >> $(SIGNOFF_FAILED)
	signoff run $(M1_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(M1_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-m1 || echo "own-checks-$(M1_DESIGN)" >> $(SIGNOFF_FAILED)
	signoff run $(ECO_M1_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(ECO_M1_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-eco-m1 || echo "own-checks-$(ECO_M1_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory lp || echo "build-$(LP_DESIGN)" >> $(SIGNOFF_FAILED)
	signoff run $(LP_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(LP_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-lp || echo "own-checks-$(LP_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory fast || echo "build-$(FAST_DESIGN)" >> $(SIGNOFF_FAILED)
	signoff run $(FAST_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(FAST_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-fast || echo "own-checks-$(FAST_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory compact || echo "build-$(COMPACT_DESIGN)" >> $(SIGNOFF_FAILED)
	signoff run $(COMPACT_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(COMPACT_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-compact || echo "own-checks-$(COMPACT_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory compact-m1 || echo "build-$(COMPACT_M1_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory check-released-defs || echo "released-defs" >> $(SIGNOFF_FAILED)
	signoff run $(COMPACT_M1_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "signoff-$(COMPACT_M1_DESIGN)" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-checks-compact-m1 || echo "own-checks-$(COMPACT_M1_DESIGN)" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# The checks read the layout that sign-off judged, so -o keeps each of them
# from rebuilding it. Their folder starts empty, because -o also keeps the
# netlist written from an older final DEF.
# $(call own_checks,FINAL_DEF,BUILD,CHECK_DIR,CHECKS,SETTINGS)
define own_checks
	@rm -rf $(3)
	@failed=""; \
	for check in $(4); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -o $(1) CHECK_DEF=$(1) CHECK_CLOCK_DEF=$(1) CHECK_CLOCK_BUILD=$(2) \
	        CHECK_DIR=$(3) $(5) $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }
endef

signoff-checks:
	$(call own_checks,$(FINAL)/final.def,$(BUILD),$(FINAL_CHECK_DIR),$(FINAL_CHECKS))

signoff-checks-eco:
	$(call own_checks,$(ECO_FINAL)/final.def,$(ECO_BUILD),$(ECO_BUILD)/checks_final,$(FINAL_CHECKS), \
	    SPARES_SAME_AS=$(FINAL)/final.def)

# Each metal revision's checks read its own chain list, patch plan and the
# patched RTL, and hold its spares to the revision's cells and places. The
# spare check is also seen failing on faulty copies of the level's layout.
M1_CHECKS        = $(FINAL_CHECKS:check-spares=check-spares-faults)

signoff-checks-m1:
	$(call own_checks,$(M1_BUILD)/final/final.def,$(M1_BUILD),$(M1_BUILD)/checks_final,$(M1_CHECKS), \
	    SPARES_SAME_AS=$(FINAL)/final.def SCAN_CHAINS=$(M1_BUILD)/scan_chains.tsv RTL_FILES="$(M1_RTL_FILES)" \
	    SPARES_PLAN=$(M1_BUILD)/patch/plan.json)
	@$(MAKE) --no-print-directory patch-report LEVEL_BUILD=$(M1_BUILD) LEVEL=$(M1_DESIGN) RELEASE_LEVEL=$(DESIGN)

signoff-checks-eco-m1:
	$(call own_checks,$(ECO_M1_BUILD)/final/final.def,$(ECO_M1_BUILD),$(ECO_M1_BUILD)/checks_final,$(M1_CHECKS), \
	    SPARES_SAME_AS=$(ECO_FINAL)/final.def SCAN_CHAINS=$(ECO_M1_BUILD)/scan_chains.tsv RTL_FILES="$(M1_RTL_FILES)" \
	    SPARES_PLAN=$(ECO_M1_BUILD)/patch/plan.json)
	@$(MAKE) --no-print-directory patch-report LEVEL_BUILD=$(ECO_M1_BUILD) LEVEL=$(ECO_M1_DESIGN) RELEASE_LEVEL=$(ECO_DESIGN)

# The patch's size, spares, nets and frozen figures, and the level's worst
# timing and transition against the revision's, from both whole sign-off runs
.PHONY: signoff-checks-m1 signoff-checks-eco-m1 patch-report

patch-report:
	python3 scripts/patch_report.py --plan $(LEVEL_BUILD)/patch/plan.json --nets $(LEVEL_BUILD)/reports/patch_nets.rpt \
	    --signoff build/signoff/$(LEVEL)/report.json --release build/signoff/$(RELEASE_LEVEL)/report.json \
	    $(if $(RELEASE_NAME),--release-name "$(RELEASE_NAME)") $(PATCH_REPORT_EXTRA) \
	    --output $(LEVEL_BUILD)/reports/patch_report.rpt

# ----------------------------------------------------------------------------
# Released final DEFs
# ----------------------------------------------------------------------------

# The eight levels of release 1.8 must rebuild to these final DEFs, byte for
# byte.
.PHONY: check-released-defs

RELEASED_DEFS    = signoff/released_defs.sha256

check-released-defs:
	sha256sum --check --strict $(RELEASED_DEFS)

# ============================================================================
# Power analysis of a sign-off run
# ============================================================================

# Splits a sign-off power run by group, unit, register bank, clock-tree level
# and SRAM. The monitor run counts SRAM reads and register enables in the
# workload's traffic window; POWER_MONITOR=0 leaves it out, as for a run
# averaged over the whole workload.
.PHONY: power-analysis

POWER_RUN      ?= build/signoff/r30_eco_m1_window
POWER_NETLIST  ?= $(ECO_M1_BUILD)/final/final.v
POWER_REPORT   ?= build/power/$(notdir $(POWER_RUN)).txt
POWER_MONITOR  ?= 1
POWER_DIR       = build/power
POWER_FILES     = $(M1_SOURCES)/tb/dop_model.sv $(M1_SOURCES)/tb/dop_tb.sv $(M1_RTL_FILES) $(CELL_MODELS) \
                  tests/power_monitor.sv

power-analysis: m1-sources
	@mkdir -p $(POWER_DIR) $(dir $(POWER_REPORT))
	@printf '%s\n' $(POWER_FILES) > $(POWER_DIR)/monitor_files.f
	@if [ "$(POWER_MONITOR)" = 1 ]; then \
	    $(call CHECK_SIM_RUN,$(POWER_DIR)/monitor_files.f,dop_tb,+test=workload +period_ns=7.5) \
	        > $(POWER_DIR)/monitor.log 2>&1 < /dev/null; status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $(POWER_DIR)/monitor.log)" != "BENCH PASS" ]; then \
	        echo "power monitor run failed (exit $$status, see $(POWER_DIR)/monitor.log)"; exit 1; \
	    fi; \
	fi
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
	    $(if $(filter 1,$(POWER_MONITOR)),--monitor $(POWER_DIR)/monitor.log) \
	    --output $(POWER_REPORT) --json $(POWER_REPORT:.txt=.json)
