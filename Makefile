# Tokay-RPO: synthesis, layout and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := tokay_rpo
NUM_CORES := 8
export NUM_CORES

RTL ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/flow.sdc
VIEWS_SDC ?= constraints/func.sdc

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SCAN_OUT_PORTS := scan_out

# Build folders; the real path, because some tools refuse a link
BUILD := $(shell mkdir -p build && cd build && pwd -P)
FLOW_WORK ?= $(BUILD)/flow
SYNTH_DIR := $(FLOW_WORK)/synth
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
CI_DIR := $(FLOW_WORK)/ci
VIEWS := $(BUILD)/views
STAMPS := $(FLOW_WORK)/stamps

include tools/tools.mk

SCAN_CHAIN_LIMIT := $(shell sed -n 's/^export SCAN_CHAIN_LIMIT = //p' flow/config.mk)

# Inputs of each stage, beside the stage before it
SYNTH_INPUTS = $(RTL) $(wildcard $(dir $(SDC))*.sdc) $(SYNTH_SCRIPT_FILE) tools/tools.mk
FLOORPLAN_INPUTS = flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/scan.tcl flow/pdn.tcl
GLOBALPLACE_INPUTS = flow/config.mk flow/scan.tcl flow/ports.tcl
PLACE_INPUTS = flow/config.mk
CTS_INPUTS = flow/config.mk flow/clock_gates.tcl flow/cts.tcl
GLOBALROUTE_INPUTS = flow/config.mk flow/route.tcl flow/route_ports.tcl flow/ports.tcl
ROUTE_INPUTS = flow/config.mk
ECO_INPUTS = flow/config.mk flow/eco.tcl flow/fastroute.tcl flow/route.tcl
GDS_INPUTS = flow/config.mk flow/port_check.tcl flow/ports.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	SDC_FILE=$(abspath $(SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan globalplace place cts globalroute route eco gds views ci-flow ci equivalence picture clean FORCE
.PHONY: bench early floorplan-check xprop xprop-netlist occ scan-shift clock-insertion ir-drop model-check signoff signoff-run
all: gds

SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG := signoff/tokay_rpo.toml
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

# What CI runs: the bench and its checks, the flow through global placement, equivalence
# of that netlist, the constraints on the placed design, and the floorplan and scan targets
ci: bench ci-flow equivalence early floorplan-check xprop occ

# Stage keys: a stage runs again only when the content of its inputs changes. Only the
# digests count, so a copy of the project and its build in another folder redoes nothing.
define stage_key
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) /dev/null | cut -d" " -f1; echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.key: FORCE
	$(call stage_key,$(SYNTH_INPUTS),$(RTL) $(SDC) $(SYNTH_CMD))
$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call stage_key,$< $(FLOORPLAN_INPUTS),floorplan)
$(STAMPS)/globalplace.key: $(STAMPS)/floorplan.done FORCE
	$(call stage_key,$< $(GLOBALPLACE_INPUTS),globalplace)
$(STAMPS)/place.key: $(STAMPS)/globalplace.done FORCE
	$(call stage_key,$< $(PLACE_INPUTS),place)
$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call stage_key,$< $(CTS_INPUTS),cts)
$(STAMPS)/globalroute.key: $(STAMPS)/cts.done FORCE
	$(call stage_key,$< $(GLOBALROUTE_INPUTS),globalroute)
$(STAMPS)/route.key: $(STAMPS)/globalroute.done FORCE
	$(call stage_key,$< $(ROUTE_INPUTS),route)
$(STAMPS)/eco.key: $(STAMPS)/route.done FORCE
	$(call stage_key,$< $(ECO_INPUTS),eco)
$(STAMPS)/gds.key: $(STAMPS)/eco.done FORCE
	$(call stage_key,$< $(GDS_INPUTS),gds)

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@test -n "$(RTL)" || { echo "No RTL in rtl/"; exit 1; }
	@test -f $(SDC) || { echo "No constraints: $(SDC)"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(RESULTS) $(LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_CMD) $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/stages \
		$(abspath $(SDC)) $(abspath $(RTL)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $< $@

# Floorplan: outline, macros, pins, scan flops, power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	$(ORFS) do-floorplan
	cp $< $@

# Global placement, pins, and the scan chains stitched by location
globalplace: $(STAMPS)/globalplace.done
$(STAMPS)/globalplace.done: $(STAMPS)/globalplace.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

# Repair and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(ORFS) do-cts
	cp $< $@

globalroute: $(STAMPS)/globalroute.done
$(STAMPS)/globalroute.done: $(STAMPS)/globalroute.key
	$(ORFS) do-5_1_grt
	cp $< $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Post-route ECO: sizing and buffering, then an incremental route
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.key
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $< $@

# The finish reads 5_route.odb, so the ECO's result is copied there each time. The route
# stage writes that file too, and a rerun of it alone must not undo the ECO.
gds: $(STAMPS)/gds.done
$(STAMPS)/gds.done: $(STAMPS)/gds.key
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	CONSTRAINTS_SDC=$(abspath $(SDC)) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/port_check.tcl 2>&1 | tee $(LOGS)/6_port_check.log
	cp $< $@

# Restart one stage: make redo-place
redo-%:
	rm -f $(STAMPS)/$*.key $(STAMPS)/$*.done
	$(MAKE) $*

# CI: through global placement, then the checks on the stitched design
ci-flow: $(CI_DIR)/checks.done
$(CI_DIR)/checks.done: $(STAMPS)/globalplace.done flow/checks.tcl
	@mkdir -p $(CI_DIR)
	CONSTRAINTS_SDC=$(abspath $(SDC)) RESULTS_DIR=$(RESULTS) CI_DIR=$(CI_DIR) SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/checks.tcl 2>&1 | tee $(CI_DIR)/checks.log
	@grep -q "^Checks: passed" $(CI_DIR)/checks.log
	touch $@

# Hand-off views of the routed block. The slow and fast parasitics are the flow's extraction
# with every capacitance scaled by 1.12 and 0.88 in the unit line, the RC corners that
# sign-off times. Each mode's SDC takes the clock arrival measured at each corner, and each
# timing model is written in a session of its own, from the functional SDC.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_SETUP = RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)"
views: $(STAMPS)/gds.done
	@mkdir -p $(VIEWS)/work
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	test "$$(grep -m1 '^\*C_UNIT' $(RESULTS)/6_final.spef)" = '*C_UNIT 1 PF'
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(RESULTS)/6_final.spef > $(VIEWS)/$(DESIGN)_slow.spef
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN)_typ.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(RESULTS)/6_final.spef > $(VIEWS)/$(DESIGN)_fast.spef
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			MODE_SDC=constraints/$$mode.sdc VIEW_CORNER=$$corner ARRIVAL_FILE=$(VIEWS)/work/arrival_$${mode}_$$corner.txt \
			$(VIEW_SETUP) $(LAYOUT_CMD) flow/clock_arrival.tcl > $(VIEWS)/work/arrival_$${mode}_$$corner.log 2>&1 || \
			{ tail $(VIEWS)/work/arrival_$${mode}_$$corner.log; exit 1; }; \
		done; \
		MODE=$$mode MODE_SDC=constraints/$$mode.sdc ARRIVAL_DIR=$(VIEWS)/work SDC_OUT=$(VIEWS)/$(DESIGN)_$$mode.sdc \
			tclsh flow/mode_sdc.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(VIEW_SETUP) $(LAYOUT_CMD) flow/views.tcl > $(VIEWS)/work/views_$$corner.log 2>&1 || \
		{ tail $(VIEWS)/work/views_$$corner.log; exit 1; }; \
	done

# Timing models against the routed netlist and its parasitics, at every corner. It reads what
# make views built and builds nothing itself. MODEL_DIR names another folder of models.
MODEL_CHECK ?= $(BUILD)/model_check
MODEL_DIR ?= $(VIEWS)
model-check:
	@mkdir -p $(MODEL_CHECK)
	rm -f $(MODEL_CHECK)/*_netlist.txt $(MODEL_CHECK)/*_model.txt
	for corner in $(VIEW_CORNERS); do \
		for view in netlist model; do \
			CHECK_CORNER=$$corner CHECK_VIEW=$$view CHECK_DIR=$(MODEL_CHECK) CHECK_OUT=$(MODEL_CHECK)/$${corner}_$$view.txt \
			MODEL_DIR=$(abspath $(MODEL_DIR)) $(VIEW_SETUP) $(LAYOUT_CMD) scripts/model_timing.tcl \
			> $(MODEL_CHECK)/$${corner}_$$view.log 2>&1 || \
			{ tail $(MODEL_CHECK)/$${corner}_$$view.log; echo "Model check: FAIL, the $$view session at $$corner stopped"; exit 1; }; \
		done; \
	done
	tclsh scripts/model_check.tcl $(MODEL_CHECK) 2>&1 | tee $(MODEL_CHECK)/report.txt

# Layout picture, routed if there is a routed layout
picture:
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(RESULTS) CI_DIR=$(CI_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" PICTURE=$(BUILD)/tokay_rpo.png \
		$(PICTURE_EXE) -no_init -no_splash -exit flow/picture.tcl

# Sign-off of the sources: lock, design description, bench (and mutants, coverage where listed)
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/bench 2>&1 | tee $(BUILD)/bench.log
	@tail -1 $(BUILD)/bench.log | grep -qE "SIGNOFF (PARTIAL|PASS|OPEN)"

# Constraints and taps on the placed design, every mode and corner
early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(CI_DIR)/$(DESIGN)_placed.def --out $(SIGNOFF_OUT)/early 2>&1 | tee $(BUILD)/early.log
	@tail -1 $(BUILD)/early.log | grep -qE "SIGNOFF (PARTIAL|PASS)"

# Floorplan and scan targets of the placed design and the flow's settings
FLOORPLAN_DEF ?= $(CI_DIR)/$(DESIGN)_placed.def
floorplan-check: ci-flow
	DEF_FILE=$(FLOORPLAN_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/floorplan_check.log

# Four-state start-up check of the RTL
xprop:
	XPROP_DIR=$(BUILD)/xprop $(XPROP_CMD)

# The same on the final netlist
xprop-netlist: $(STAMPS)/gds.done
	XPROP_DIR=$(BUILD)/xprop_netlist NETLIST=$(RESULTS)/6_final.v $(XPROP_CMD)

# Clock controller simulation with pulse widths
occ:
	OCC_OUT=$(BUILD)/occ $(OCC_CMD)

# Scan flush through every chain of the final netlist
SCAN_NETLIST ?= $(RESULTS)/6_final.v
scan-shift: $(STAMPS)/gds.done
	SCAN_DIR=$(BUILD)/scan NETLIST=$(SCAN_NETLIST) CHAINS=$(RESULTS)/scan_chains.txt $(SCAN_SHIFT_CMD)

# Clock insertion and skew per sink group on the routed layout at the slow corner
clock-insertion: $(STAMPS)/gds.done
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	DEF_FILE=$(RESULTS)/6_final.def SDC_FILE=$(abspath constraints/func.sdc) SPEF_FILE=$(CLOCK_SPEF) \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(BUILD)/clock_insertion.txt \
		openroad -no_init -no_splash -exit scripts/clock_insertion.tcl 2>&1 | tee $(BUILD)/clock_insertion.log
CLOCK_SPEF ?= $(SIGNOFF_OUT)/tokay_rpo/parasitics/slow_1p08V_125C.spef

# Static drop of the routed grid at the typical corner, fed at the ends of the supply pins
ir-drop: $(STAMPS)/gds.done
	CONSTRAINTS_SDC=$(abspath $(VIEWS_SDC)) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/ir_drop.tcl 2>&1 | tee $(LOGS)/6_ir_drop.log

# Whole sign-off from a clean checkout: every stage to GDS, the command, and the own scripts
signoff:
	$(MAKE) clean
	$(MAKE) gds views picture
	-$(MAKE) signoff-run
	-$(MAKE) clock-insertion
	-$(MAKE) ir-drop
	-$(MAKE) scan-shift
	-$(MAKE) xprop
	-$(MAKE) xprop-netlist
	-$(MAKE) occ
	-$(MAKE) floorplan-check
	-$(MAKE) model-check
	@echo "sign-off finished: see $(BUILD)/signoff.log and the own checks above"

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/tokay_rpo 2>&1 | tee $(BUILD)/signoff.log

clean:
	rm -rf $(FLOW_WORK) $(VIEWS) $(BUILD)/equivalence $(BUILD)/tokay_rpo.png

FORCE:
