# Tokay-RPO: synthesis, layout and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := tokay_rpo
NUM_CORES := 8
export NUM_CORES

RTL ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/flow.sdc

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
GLOBALPLACE_INPUTS = flow/config.mk flow/scan.tcl flow/ports.tcl flow/pins.tcl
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

.PHONY: all synth floorplan globalplace place cts globalroute route repair gds views ci-flow ci equivalence picture clean FORCE
.PHONY: eco eco-source eco-synth eco-bench mutant-proofs eco2 eco2-source eco2-synth eco2-bench eco2-picture
PHONY_G125 := g125 g125-full-drc g125-views g125-trial g125-ci g125-ci-flow g125-early g125-source g125-synth g125-floorplan g125-globalplace g125-place g125-cts g125-globalroute g125-route g125-repair
.PHONY: $(PHONY_G125)
.PHONY: compact compact-views compact-trial compact-ci compact-ci-flow compact-early compact-source compact-synth compact-floorplan compact-globalplace compact-place compact-cts compact-globalroute compact-route compact-repair
.PHONY: path-report bench early floorplan-check floorplan-check-final xprop xprop-netlist occ scan-shift clock-insertion ir-drop model-check signoff signoff-run bench-sim bench-cases g125-bench-sim
all: gds

SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIG := signoff/tokay_rpo.toml
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

# What CI runs: the bench and its checks, the flow through global placement, equivalence
# of that netlist, the constraints on the placed design, and the floorplan and scan targets;
# also the ECO patches and their benches, the compact derivative and the 125 MHz grade
# through global placement, and the grade's bench in the team's simulator
ci: bench eco-bench eco2-bench ci-flow equivalence early floorplan-check xprop occ compact-ci g125-ci g125-bench-sim

# Stage keys: a stage runs again only when the content of its inputs changes. Only the
# digests count, so a copy of the project and its build in another folder redoes nothing.
define stage_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) /dev/null | cut -d" " -f1; echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.key: FORCE
	$(call stage_key,$(SYNTH_INPUTS),$(RTL) $(SDC) $(SYNTH_CMD))
$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call stage_key,$< $(FLOORPLAN_INPUTS),floorplan)
$(STAMPS)/globalplace.key: $(STAMPS)/floorplan.done FORCE
	$(call stage_key,$< $(GLOBALPLACE_INPUTS) views/tokay_rpo.lef,globalplace)
$(STAMPS)/place.key: $(STAMPS)/globalplace.done FORCE
	$(call stage_key,$< $(PLACE_INPUTS),place)
$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call stage_key,$< $(CTS_INPUTS),cts)
$(STAMPS)/globalroute.key: $(STAMPS)/cts.done FORCE
	$(call stage_key,$< $(GLOBALROUTE_INPUTS),globalroute)
$(STAMPS)/route.key: $(STAMPS)/globalroute.done FORCE
	$(call stage_key,$< $(ROUTE_INPUTS),route)
$(STAMPS)/eco.key: $(STAMPS)/route.done FORCE
	$(call stage_key,$< $(ECO_INPUTS),eco $(BASE_SETUP_MARGIN))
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

# Post-route repair: sizing and buffering, then an incremental route. Sign-off times the ring
# node's read mux, whose weak gates drive long wires, up to 0.55 ns slower than the flow's
# extraction, so setup is repaired to a margin that covers that.
BASE_SETUP_MARGIN := 0.8
repair: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.key
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SETUP_SLACK_MARGIN=$(BASE_SETUP_MARGIN)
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

# Functional ECO 1 on the routed release 1.0 database
# The frozen RTL and bench are copied and patched, the copy is synthesized with the same
# script, and the changed registers' cones are copied into the routed database beside
# spare-cell groups. The post-route repair and the finish then run on the ECO's own
# flow variant.
ECO := eco1
ECO_PATCH := eco/readback.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(ECO)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(ECO)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO) \
	SDC_FILE=$(abspath $(SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_LAYOUT_INPUTS = flow/config.mk eco/readback_eco.tcl flow/fastroute.tcl flow/route.tcl
# Spare groups: a grid of columns by rows over the core, groups over macros left out
SPARE_COLUMNS := 7
SPARE_ROWS := 5
# The new cells are spread thinner than the kept ones, with room for their pins, and their
# wires are buffered every 150 um
ECO_DENSITY := 0.45
ECO_PAD := 2
ECO_MAX_WIRE := 150
# The read path is repaired on placement estimates and again after routing. Sign-off reads
# its long wires about 0.6 ns slower than the flow's extraction, so the margins are wide.
ECO_PLACED_MARGIN := 1.0
ECO_SETUP_MARGIN := 0.8
# Old gates feed the new cones only where they gain few loads
ECO_REUSE_LOADS := 0

$(STAMPS)/eco-source.key: FORCE
	$(call stage_key,$(RTL) $(wildcard tb/*) $(ECO_PATCH),eco-source)
# Only the patched RTL counts for synthesis, so a change of the bench alone redoes nothing
$(STAMPS)/eco-synth.key: $(STAMPS)/eco-source.done FORCE
	$(call stage_key,$(ECO_RTL) $(wildcard $(dir $(SDC))*.sdc) $(SYNTH_SCRIPT_FILE) tools/tools.mk,$(RTL) $(SDC) $(SYNTH_CMD))
$(STAMPS)/eco-cones.key: $(STAMPS)/eco-synth.done $(STAMPS)/gds.done FORCE
	$(call stage_key,$(filter-out FORCE,$^) eco/cone_diff.py,eco-cones $(ECO_REUSE_LOADS))
$(STAMPS)/eco-layout.key: $(STAMPS)/eco-cones.done FORCE
	$(call stage_key,$< $(ECO_LAYOUT_INPUTS),eco-layout $(SPARE_COLUMNS) $(SPARE_ROWS) $(ECO_DENSITY) $(ECO_PAD) $(ECO_PLACED_MARGIN) $(ECO_MAX_WIRE))
$(STAMPS)/eco-repair.key: $(STAMPS)/eco-layout.done FORCE
	$(call stage_key,$< $(ECO_INPUTS) eco/except_table.py,eco-repair $(ECO_SETUP_MARGIN))
$(STAMPS)/eco-gds.key: $(STAMPS)/eco-repair.done FORCE
	$(call stage_key,$< $(GDS_INPUTS),eco-gds)

eco-source: $(STAMPS)/eco-source.done
$(STAMPS)/eco-source.done: $(STAMPS)/eco-source.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

eco-synth: $(STAMPS)/eco-synth.done
$(STAMPS)/eco-synth.done: $(STAMPS)/eco-synth.key
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_CMD) $(ECO_DIR)/synth/$(DESIGN).v $(ECO_DIR)/synth/stages \
		$(abspath $(SDC)) $(ECO_RTL) 2>&1 | tee $(ECO_DIR)/synth/synth.log
	cp $< $@

$(STAMPS)/eco-cones.done: $(STAMPS)/eco-cones.key
	python3 eco/cone_diff.py --old $(SYNTH_DIR)/$(DESIGN).v --new $(ECO_DIR)/synth/$(DESIGN).v \
		--layout $(RESULTS)/6_final.v --liberty $(ECO_LIBERTY) \
		--reuse-loads $(ECO_REUSE_LOADS) --tcl $(ECO_DIR)/cones.tcl --report $(ECO_DIR)/cones.txt
	cp $< $@

$(STAMPS)/eco-layout.done: $(STAMPS)/eco-layout.key
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	BASE_RESULTS=$(RESULTS) ECO_CONES=$(ECO_DIR)/cones.tcl ECO_RECORD=$(ECO_DIR)/changes.txt \
	ECO_EXCEPT=$(ECO_DIR)/removed.except.toml \
	SPARE_COLUMNS=$(SPARE_COLUMNS) SPARE_ROWS=$(SPARE_ROWS) ECO_DENSITY=$(ECO_DENSITY) ECO_PAD=$(ECO_PAD) ECO_PLACED_MARGIN=$(ECO_PLACED_MARGIN) ECO_MAX_WIRE=$(ECO_MAX_WIRE) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/readback_eco.tcl RUN_LOG_NAME_STEM=5_3_readback
	cp $< $@

# The new read path is repaired to the headroom that release 1.0 met, with margin
$(STAMPS)/eco-repair.done: $(STAMPS)/eco-repair.key
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_MOVED=$(ECO_DIR)/moved.txt
	python3 eco/except_table.py --removed $(ECO_DIR)/removed.except.toml --moved $(ECO_DIR)/moved.txt \
		--base $(RESULTS)/6_final.def --out $(ECO_DIR)/tokay_rpo_eco1.except.toml
	cp $< $@

eco: $(STAMPS)/eco-gds.done
$(STAMPS)/eco-gds.done: $(STAMPS)/eco-gds.key
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds
	CONSTRAINTS_SDC=$(abspath $(SDC)) RESULTS_DIR=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/port_check.tcl 2>&1 | tee $(ECO_LOGS)/6_port_check.log
	cp $< $@

# Metal-only ECO 2 on the routed release 1.1 database
# The copy of ECO 1 is patched again and synthesized, the change is mapped onto spare cells
# by function and place, and only the nets it connects are routed again, on Metal1 to
# Metal4, with every other wire held. Nothing is placed, so the finish runs on the result.
ECO2 := eco2
ECO2_PATCH := eco/reset_seen.patch
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/$(ECO2)
ECO2_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/$(ECO2)
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO2) \
	SDC_FILE=$(abspath $(SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	-o $(ECO2_RESULTS)/1_2_yosys.v -o $(ECO2_RESULTS)/1_2_yosys.sdc
ECO2_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
# Spare cells whose pins the held wiring shuts in (the router's pin-access errors), so the
# mapping takes the next nearest: spare_17_flop_16 in release 1.2's layout (run eco2),
# spare_2_13 in release 1.3's
ECO2_AVOID := spare_17_flop_16 spare_2_13
ECO2_CHANGED = u_ring\.access\$$.* u_ring\.acknowledge\$$.* u_ring\.holding\[14\]\$$.* u_ring\.reset_seen\$$.*

$(STAMPS)/eco2-source.key: FORCE
	$(call stage_key,$(RTL) $(wildcard tb/*) $(ECO_PATCH) $(ECO2_PATCH),eco2-source)
$(STAMPS)/eco2-synth.key: $(STAMPS)/eco2-source.done FORCE
	$(call stage_key,$(ECO2_RTL) $(wildcard $(dir $(SDC))*.sdc) $(SYNTH_SCRIPT_FILE) tools/tools.mk,$(RTL) $(SDC) $(SYNTH_CMD))
$(STAMPS)/eco2-map.key: $(STAMPS)/eco2-synth.done $(STAMPS)/eco-gds.done FORCE
	$(call stage_key,$(filter-out FORCE,$^) eco/spare_map.py eco/spare_check.py eco/cone_diff.py,eco2-map $(ECO2_CHANGED) $(ECO2_AVOID))
$(STAMPS)/eco2-patch.key: $(STAMPS)/eco2-map.done FORCE
	$(call stage_key,$< eco/reset_seen_eco.tcl,eco2-patch)
$(STAMPS)/eco2-route.key: $(STAMPS)/eco2-patch.done FORCE
	$(call stage_key,$< eco/route_changed.tcl eco/splice_routes.py $(ROUTE_HOOKS),eco2-route)
$(STAMPS)/eco2-gds.key: $(STAMPS)/eco2-route.done FORCE
	$(call stage_key,$< eco/load_routed.tcl $(GDS_INPUTS),eco2-gds)

eco2-source: $(STAMPS)/eco2-source.done
$(STAMPS)/eco2-source.done: $(STAMPS)/eco2-source.key
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	cp $< $@

eco2-synth: $(STAMPS)/eco2-synth.done
$(STAMPS)/eco2-synth.done: $(STAMPS)/eco2-synth.key
	rm -rf $(ECO2_DIR)/synth && mkdir -p $(ECO2_DIR)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_CMD) $(ECO2_DIR)/synth/$(DESIGN).v $(ECO2_DIR)/synth/stages \
		$(abspath $(SDC)) $(ECO2_RTL) 2>&1 | tee $(ECO2_DIR)/synth/synth.log
	cp $< $@

# The changed registers must be exactly the expected ones, and the mapped netlist must
# match the resynthesized one on the random patterns
$(STAMPS)/eco2-map.done: $(STAMPS)/eco2-map.key
	mkdir -p $(ECO2_DIR)
	python3 eco/spare_check.py changes --old $(ECO_DIR)/synth/$(DESIGN).v --new $(ECO2_DIR)/synth/$(DESIGN).v \
		--liberty $(ECO_LIBERTY) $(foreach register,$(ECO2_CHANGED),--expect '$(register)') \
		--report $(ECO2_DIR)/changes.txt
	python3 eco/spare_map.py --layout $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def \
		--new $(ECO2_DIR)/synth/$(DESIGN).v --liberty $(ECO_LIBERTY) \
		--edits $(ECO2_DIR)/edits.tcl --report $(ECO2_DIR)/map.txt --avoid $(ECO2_AVOID)
	mkdir -p $(ECO2_LOGS)
	grep '^Scan: chain' $(ECO2_DIR)/map.txt > $(ECO2_LOGS)/3_9_scan_chains.log
	cp $< $@

$(STAMPS)/eco2-patch.done: $(STAMPS)/eco2-patch.key
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	BASE_RESULTS=$(ECO_RESULTS) ECO_EDITS=$(ECO2_DIR)/edits.tcl ECO_PATCHED_DEF=$(ECO2_DIR)/patched.def \
	ECO_NETS=$(ECO2_DIR)/nets.txt ECO_RECORD=$(ECO2_DIR)/changes_layout.txt \
	ECO_EXCEPT=$(ECO2_DIR)/tokay_rpo_eco2.except.toml \
		$(LAYOUT_CMD) eco/reset_seen_eco.tcl 2>&1 | tee $(ECO2_LOGS)/5_5_reset_seen.log
	cp $< $@

$(STAMPS)/eco2-route.done: $(STAMPS)/eco2-route.key
	ECO_DEF_IN=$(ECO2_DIR)/patched.def ECO_NETS=$(ECO2_DIR)/nets.txt ECO_DEF_OUT=$(ECO2_DIR)/routed_scratch.def ROUTE_HOOKS=$(ROUTE_HOOKS) \
	PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
		$(LAYOUT_CMD) eco/route_changed.tcl 2>&1 | tee $(ECO2_LOGS)/5_6_route_changed.log
	python3 eco/splice_routes.py --full $(ECO2_DIR)/patched.def --routed $(ECO2_DIR)/routed_scratch.def \
		--nets $(ECO2_DIR)/nets.txt --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(ECO2_DIR)/routed.def 2>&1 | tee $(ECO2_LOGS)/5_7_splice.log
	cp $< $@

# The spliced DEF becomes the finish's input
eco2: $(STAMPS)/eco2-gds.done
$(STAMPS)/eco2-gds.done: $(STAMPS)/eco2-gds.key
	ECO_DEF=$(ECO2_DIR)/routed.def ECO_ODB=$(ECO2_RESULTS)/6_1_fill.odb ECO_LEFS="$(ECO2_LEFS)" \
		$(LAYOUT_CMD) eco/load_routed.tcl 2>&1 | tee $(ECO2_LOGS)/5_8_load.log
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) do-6_report do-gds
	CONSTRAINTS_SDC=$(abspath $(SDC)) RESULTS_DIR=$(ECO2_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/port_check.tcl 2>&1 | tee $(ECO2_LOGS)/6_port_check.log
	cp $< $@

# ECO 2's nets and used spare cells over the whole die and over the ECO's area
eco2-picture: $(STAMPS)/eco2-gds.done
	@mkdir -p $(BUILD)/$(ECO2)
	python3 eco/nets_picture.py --def $(ECO2_RESULTS)/6_final.def --nets $(ECO2_DIR)/nets.txt \
		--spares $$(sed -n 's/^set eco_spares {\(.*\)}/\1/p' $(ECO2_DIR)/edits.tcl) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
		--out $(BUILD)/$(ECO2)/eco_nets.png

# Release 2.0, the compact derivative: release 1.2's function laid out again
# Both patches are applied to a copy of the frozen sources, the copy is synthesized afresh,
# and the flow runs as its own variant in its own build folder, with its own outline,
# floorplan and spare-cell groups (flow/compact). Every other script is the block's.
COMPACT := compact
COMPACT_PATCHES := $(ECO_PATCH) $(ECO2_PATCH)
COMPACT_DIR := $(BUILD)/$(COMPACT)
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_RTL = $(addprefix $(COMPACT_SRC)/,$(RTL))
COMPACT_CONFIG := flow/compact/config.mk
COMPACT_SYNTH := $(COMPACT_DIR)/synth
COMPACT_RESULTS := $(COMPACT_DIR)/results/ihp-sg13g2/$(DESIGN)/$(COMPACT)
COMPACT_LOGS := $(COMPACT_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(COMPACT)
COMPACT_REPORTS := $(COMPACT_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(COMPACT)
COMPACT_STAMPS := $(COMPACT_DIR)/stamps
COMPACT_CI := $(COMPACT_DIR)/ci
COMPACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) WORK_HOME=$(COMPACT_DIR) FLOW_VARIANT=$(COMPACT) \
	SDC_FILE=$(abspath $(SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	-o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc
COMPACT_FLOORPLAN_INPUTS = $(COMPACT_CONFIG) flow/compact/floorplan.tcl flow/compact/spares.tcl flow/compact/pdn.tcl $(FLOORPLAN_INPUTS)

$(COMPACT_STAMPS)/source.key: FORCE
	$(call stage_key,$(RTL) $(wildcard tb/*) $(COMPACT_PATCHES),compact-source $(COMPACT_PATCHES))
$(COMPACT_STAMPS)/synth.key: $(COMPACT_STAMPS)/source.done FORCE
	$(call stage_key,$(COMPACT_RTL) $(wildcard $(dir $(SDC))*.sdc) $(SYNTH_SCRIPT_FILE) tools/tools.mk,$(RTL) $(SDC) $(SYNTH_CMD))
$(COMPACT_STAMPS)/floorplan.key: $(COMPACT_STAMPS)/synth.done FORCE
	$(call stage_key,$< $(COMPACT_FLOORPLAN_INPUTS),floorplan)
$(COMPACT_STAMPS)/globalplace.key: $(COMPACT_STAMPS)/floorplan.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) flow/compact/global_place.tcl flow/compact/fence.tcl views/compact/tokay_rpo.lef $(GLOBALPLACE_INPUTS),globalplace)
$(COMPACT_STAMPS)/place.key: $(COMPACT_STAMPS)/globalplace.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) $(PLACE_INPUTS),place)
$(COMPACT_STAMPS)/cts.key: $(COMPACT_STAMPS)/place.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) $(CTS_INPUTS),cts)
$(COMPACT_STAMPS)/globalroute.key: $(COMPACT_STAMPS)/cts.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) $(GLOBALROUTE_INPUTS),globalroute)
$(COMPACT_STAMPS)/route.key: $(COMPACT_STAMPS)/globalroute.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) $(ROUTE_INPUTS),route)
$(COMPACT_STAMPS)/eco.key: $(COMPACT_STAMPS)/route.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) $(ECO_INPUTS),eco)
$(COMPACT_STAMPS)/gds.key: $(COMPACT_STAMPS)/eco.done FORCE
	$(call stage_key,$< $(COMPACT_CONFIG) $(GDS_INPUTS),gds)

compact-source: $(COMPACT_STAMPS)/source.done
$(COMPACT_STAMPS)/source.done: $(COMPACT_STAMPS)/source.key
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
		patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

compact-synth: $(COMPACT_STAMPS)/synth.done
$(COMPACT_STAMPS)/synth.done: $(COMPACT_STAMPS)/synth.key
	rm -rf $(COMPACT_SYNTH) && mkdir -p $(COMPACT_SYNTH) $(COMPACT_RESULTS) $(COMPACT_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_CMD) $(COMPACT_SYNTH)/$(DESIGN).v $(COMPACT_SYNTH)/stages \
		$(abspath $(SDC)) $(COMPACT_RTL) 2>&1 | tee $(COMPACT_SYNTH)/synth.log
	cp $(COMPACT_SYNTH)/$(DESIGN).v $(COMPACT_RESULTS)/1_2_yosys.v
	cp $(SDC) $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_ORFS) do-1_synth
	cp $< $@

compact-floorplan: $(COMPACT_STAMPS)/floorplan.done
$(COMPACT_STAMPS)/floorplan.done: $(COMPACT_STAMPS)/floorplan.key
	$(COMPACT_ORFS) do-floorplan
	cp $< $@

compact-globalplace: $(COMPACT_STAMPS)/globalplace.done
$(COMPACT_STAMPS)/globalplace.done: $(COMPACT_STAMPS)/globalplace.key
	$(COMPACT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

compact-place: $(COMPACT_STAMPS)/place.done
$(COMPACT_STAMPS)/place.done: $(COMPACT_STAMPS)/place.key
	$(COMPACT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

compact-cts: $(COMPACT_STAMPS)/cts.done
$(COMPACT_STAMPS)/cts.done: $(COMPACT_STAMPS)/cts.key
	$(COMPACT_ORFS) do-cts
	cp $< $@

compact-globalroute: $(COMPACT_STAMPS)/globalroute.done
$(COMPACT_STAMPS)/globalroute.done: $(COMPACT_STAMPS)/globalroute.key
	$(COMPACT_ORFS) do-5_1_grt
	cp $< $@

compact-route: $(COMPACT_STAMPS)/route.done
$(COMPACT_STAMPS)/route.done: $(COMPACT_STAMPS)/route.key
	$(COMPACT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

compact-repair: $(COMPACT_STAMPS)/eco.done
$(COMPACT_STAMPS)/eco.done: $(COMPACT_STAMPS)/eco.key
	$(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $< $@

compact: $(COMPACT_STAMPS)/gds.done
$(COMPACT_STAMPS)/gds.done: $(COMPACT_STAMPS)/gds.key
	cp $(COMPACT_RESULTS)/5_4_eco.odb $(COMPACT_RESULTS)/5_route.odb
	$(COMPACT_ORFS) do-finish do-gds
	CONSTRAINTS_SDC=$(abspath $(SDC)) RESULTS_DIR=$(COMPACT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/port_check.tcl 2>&1 | tee $(COMPACT_LOGS)/6_port_check.log
	cp $< $@

# Release 3.1, the 125 MHz grade: release 2.0's function and outline with clk_core at 8.0 ns
# (release 3.0), and the seek table's two register sets behind clock gates (release 3.1).
# The grade's own copy of the RTL takes both ECO patches and then the power patch, which no
# other release takes. It is synthesized at 8.0 ns and laid out as its own variant in its
# own build folder, on release 2.0's floorplan (flow/g125 adds to flow/compact). Its
# constraints are in constraints/g125. Release 3.0 is built from its release commit.
G125 := g125
POWER_PATCH := eco/power.patch
G125_PATCHES := $(COMPACT_PATCHES) $(POWER_PATCH)
G125_SDC := constraints/g125/flow.sdc
G125_DIR := $(BUILD)/$(G125)
G125_SRC := $(G125_DIR)/src
G125_RTL = $(addprefix $(G125_SRC)/,$(RTL))
G125_CONFIG := flow/g125/config.mk
G125_SYNTH := $(G125_DIR)/synth
G125_RESULTS := $(G125_DIR)/results/ihp-sg13g2/$(DESIGN)/$(G125)
G125_LOGS := $(G125_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(G125)
G125_REPORTS := $(G125_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(G125)
G125_STAMPS := $(G125_DIR)/stamps
G125_CI := $(G125_DIR)/ci
G125_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(G125_CONFIG) WORK_HOME=$(G125_DIR) FLOW_VARIANT=$(G125) \
	SDC_FILE=$(abspath $(G125_SDC)) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	-o $(G125_RESULTS)/1_2_yosys.v -o $(G125_RESULTS)/1_2_yosys.sdc
G125_FLOORPLAN_INPUTS = $(G125_CONFIG) $(COMPACT_CONFIG) flow/compact/floorplan.tcl flow/compact/spares.tcl flow/compact/pdn.tcl $(FLOORPLAN_INPUTS)

$(G125_STAMPS)/source.key: FORCE
	$(call stage_key,$(RTL) $(wildcard tb/*) $(G125_PATCHES),g125-source $(G125_PATCHES))
$(G125_STAMPS)/synth.key: $(G125_STAMPS)/source.done FORCE
	$(call stage_key,$(G125_RTL) $(wildcard $(dir $(SDC))*.sdc) $(wildcard constraints/g125/*.sdc) $(SYNTH_SCRIPT_FILE) tools/tools.mk,$(RTL) $(G125_SDC) $(SYNTH_CMD) $(G125_SYNTH_EFFORT))
$(G125_STAMPS)/floorplan.key: $(G125_STAMPS)/synth.done FORCE
	$(call stage_key,$< $(G125_FLOORPLAN_INPUTS),floorplan)
$(G125_STAMPS)/globalplace.key: $(G125_STAMPS)/floorplan.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) flow/compact/global_place.tcl flow/compact/fence.tcl flow/g125/fence.tcl views/compact/tokay_rpo.lef $(GLOBALPLACE_INPUTS),globalplace)
$(G125_STAMPS)/place.key: $(G125_STAMPS)/globalplace.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) $(PLACE_INPUTS),place)
$(G125_STAMPS)/cts.key: $(G125_STAMPS)/place.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) flow/g125/cts.tcl $(CTS_INPUTS),cts)
$(G125_STAMPS)/globalroute.key: $(G125_STAMPS)/cts.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) $(GLOBALROUTE_INPUTS),globalroute)
$(G125_STAMPS)/route.key: $(G125_STAMPS)/globalroute.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) $(ROUTE_INPUTS),route)
$(G125_STAMPS)/eco.key: $(G125_STAMPS)/route.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) $(ECO_INPUTS),eco)
$(G125_STAMPS)/gds.key: $(G125_STAMPS)/eco.done FORCE
	$(call stage_key,$< $(G125_CONFIG) $(COMPACT_CONFIG) $(GDS_INPUTS),gds)

g125-source: $(G125_STAMPS)/source.done
$(G125_STAMPS)/source.done: $(G125_STAMPS)/source.key
	rm -rf $(G125_SRC) && mkdir -p $(G125_SRC)
	cp -r rtl tb $(G125_SRC)/
	for patch in $(G125_PATCHES); do \
		patch -d $(G125_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@

g125-synth: $(G125_STAMPS)/synth.done
$(G125_STAMPS)/synth.done: $(G125_STAMPS)/synth.key
	rm -rf $(G125_SYNTH) && mkdir -p $(G125_SYNTH) $(G125_RESULTS) $(G125_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_EFFORT=$(G125_SYNTH_EFFORT) $(SYNTH_CMD) $(G125_SYNTH)/$(DESIGN).v $(G125_SYNTH)/stages \
		$(abspath $(G125_SDC)) $(G125_RTL) 2>&1 | tee $(G125_SYNTH)/synth.log
	$(SYNTH_SDC_CHECK) $(G125_SYNTH)/synth.log
	cp $(G125_SYNTH)/$(DESIGN).v $(G125_RESULTS)/1_2_yosys.v
	cp $(G125_SDC) $(G125_RESULTS)/1_2_yosys.sdc
	$(G125_ORFS) do-1_synth
	cp $< $@

g125-floorplan: $(G125_STAMPS)/floorplan.done
$(G125_STAMPS)/floorplan.done: $(G125_STAMPS)/floorplan.key
	$(G125_ORFS) do-floorplan
	cp $< $@

g125-globalplace: $(G125_STAMPS)/globalplace.done
$(G125_STAMPS)/globalplace.done: $(G125_STAMPS)/globalplace.key
	$(G125_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

g125-place: $(G125_STAMPS)/place.done
$(G125_STAMPS)/place.done: $(G125_STAMPS)/place.key
	$(G125_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

g125-cts: $(G125_STAMPS)/cts.done
$(G125_STAMPS)/cts.done: $(G125_STAMPS)/cts.key
	$(G125_ORFS) do-cts
	cp $< $@

g125-globalroute: $(G125_STAMPS)/globalroute.done
$(G125_STAMPS)/globalroute.done: $(G125_STAMPS)/globalroute.key
	$(G125_ORFS) do-5_1_grt
	cp $< $@

g125-route: $(G125_STAMPS)/route.done
$(G125_STAMPS)/route.done: $(G125_STAMPS)/route.key
	$(G125_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

g125-repair: $(G125_STAMPS)/eco.done
$(G125_STAMPS)/eco.done: $(G125_STAMPS)/eco.key
	$(G125_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $< $@

g125: $(G125_STAMPS)/gds.done
$(G125_STAMPS)/gds.done: $(G125_STAMPS)/gds.key
	cp $(G125_RESULTS)/5_4_eco.odb $(G125_RESULTS)/5_route.odb
	$(G125_ORFS) do-finish do-gds
	CONSTRAINTS_SDC=$(abspath $(G125_SDC)) RESULTS_DIR=$(G125_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/port_check.tcl 2>&1 | tee $(G125_LOGS)/6_port_check.log
	cp $< $@

# Pictures of a trial at a saved stage: make compact-trial TRIAL_STAGE=3_place (or 5_1_grt),
# the layout and, after global routing, the congestion map
TRIAL_STAGE ?= 5_1_grt
TRIAL_DIR := $(COMPACT_DIR)/trial
compact-trial:
	@mkdir -p $(TRIAL_DIR)
	TRIAL_ODB=$(COMPACT_RESULTS)/$(TRIAL_STAGE).odb TRIAL_DEF=$(TRIAL_DIR)/$(TRIAL_STAGE).def \
		$(LAYOUT_CMD) flow/compact/trial_def.tcl > $(TRIAL_DIR)/$(TRIAL_STAGE)_def.log 2>&1
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(TRIAL_DIR)/none CI_DIR=$(TRIAL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" PICTURE=$(TRIAL_DIR)/$(TRIAL_STAGE).png PICTURE_DEF=$(TRIAL_DIR)/$(TRIAL_STAGE).def PICTURE_WIDTH=480 \
		$(PICTURE_EXE) -no_init -no_splash -exit flow/picture.tcl > $(TRIAL_DIR)/$(TRIAL_STAGE)_picture.log 2>&1
	if [ -f $(COMPACT_REPORTS)/congestion.rpt ] && [ $(TRIAL_STAGE) != 3_place ]; then \
		python3 scripts/congestion_map.py $(TRIAL_DIR)/$(TRIAL_STAGE).def $(COMPACT_REPORTS)/congestion.rpt \
			$(TRIAL_DIR)/$(TRIAL_STAGE)_congestion.png $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef); \
	fi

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

# Hand-off views of the routed block, by default the ECO layout's. The slow and fast parasitics are the flow's extraction
# with every capacitance scaled by 1.12 and 0.88 in the unit line, the RC corners that
# sign-off times. Each mode's SDC takes the clock arrival measured at each corner, and each
# timing model is written in a session of its own, from the functional SDC.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_SDC_DIR ?= constraints
VIEWS_RESULTS ?= $(ECO2_RESULTS)
VIEWS_DONE ?= $(STAMPS)/eco2-gds.done
VIEW_SETUP = RESULTS_DIR=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)"
views: $(VIEWS_DONE)
	@mkdir -p $(VIEWS)/work
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	test "$$(grep -m1 '^\*C_UNIT' $(VIEWS_RESULTS)/6_final.spef)" = '*C_UNIT 1 PF'
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(VIEWS_RESULTS)/6_final.spef > $(VIEWS)/$(DESIGN)_slow.spef
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/$(DESIGN)_typ.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(VIEWS_RESULTS)/6_final.spef > $(VIEWS)/$(DESIGN)_fast.spef
	for mode in $(VIEW_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			MODE_SDC=$(VIEW_SDC_DIR)/$$mode.sdc VIEW_CORNER=$$corner ARRIVAL_FILE=$(VIEWS)/work/arrival_$${mode}_$$corner.txt \
			$(VIEW_SETUP) $(LAYOUT_CMD) flow/clock_arrival.tcl > $(VIEWS)/work/arrival_$${mode}_$$corner.log 2>&1 || \
			{ tail $(VIEWS)/work/arrival_$${mode}_$$corner.log; exit 1; }; \
		done; \
		MODE=$$mode MODE_SDC=$(VIEW_SDC_DIR)/$$mode.sdc ARRIVAL_DIR=$(VIEWS)/work SDC_OUT=$(VIEWS)/$(DESIGN)_$$mode.sdc \
			tclsh flow/mode_sdc.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(VIEW_SETUP) $(LAYOUT_CMD) flow/views.tcl > $(VIEWS)/work/views_$$corner.log 2>&1 || \
		{ tail $(VIEWS)/work/views_$$corner.log; exit 1; }; \
	done

# The derivative's views, in a folder of their own
COMPACT_VIEWS := $(COMPACT_DIR)/views
compact-views: $(COMPACT_STAMPS)/gds.done
	$(MAKE) views VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS_DONE=$(COMPACT_STAMPS)/gds.done VIEWS=$(COMPACT_VIEWS)

# CI on the derivative: its flow through global placement, the checks on the stitched
# design, its constraints on the placed design and its floorplan check
compact-ci-flow: $(COMPACT_CI)/checks.done
$(COMPACT_CI)/checks.done: $(COMPACT_STAMPS)/globalplace.done flow/checks.tcl
	@mkdir -p $(COMPACT_CI)
	CONSTRAINTS_SDC=$(abspath $(SDC)) RESULTS_DIR=$(COMPACT_RESULTS) CI_DIR=$(COMPACT_CI) SCAN_CHAIN_LIMIT=904 \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/checks.tcl 2>&1 | tee $(COMPACT_CI)/checks.log
	@grep -q "^Checks: passed" $(COMPACT_CI)/checks.log
	touch $@

compact-early: compact-ci-flow eco2-source
	$(SIGNOFF) run signoff/tokay_rpo_$(COMPACT).toml -j $(SIGNOFF_JOBS) --early $(COMPACT_CI)/$(DESIGN)_placed.def --out $(SIGNOFF_OUT)/compact_early 2>&1 | tee $(COMPACT_DIR)/early.log
	@tail -1 $(COMPACT_DIR)/early.log | grep -qE "SIGNOFF (PARTIAL|PASS)"

compact-ci: compact-early
	$(MAKE) floorplan-check LAYOUT=$(COMPACT)

# The grade's views, trial pictures and CI, as the derivative's
G125_VIEWS := $(G125_DIR)/views
g125-views: $(G125_STAMPS)/gds.done
	$(MAKE) views VIEWS_RESULTS=$(G125_RESULTS) VIEWS_DONE=$(G125_STAMPS)/gds.done VIEWS=$(G125_VIEWS) VIEW_SDC_DIR=constraints/g125

g125-trial:
	$(MAKE) compact-trial COMPACT_RESULTS=$(G125_RESULTS) COMPACT_REPORTS=$(G125_REPORTS) TRIAL_DIR=$(G125_DIR)/trial

g125-ci-flow: $(G125_CI)/checks.done
$(G125_CI)/checks.done: $(G125_STAMPS)/globalplace.done flow/checks.tcl
	@mkdir -p $(G125_CI)
	CONSTRAINTS_SDC=$(abspath $(G125_SDC)) RESULTS_DIR=$(G125_RESULTS) CI_DIR=$(G125_CI) SCAN_CHAIN_LIMIT=904 \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/checks.tcl 2>&1 | tee $(G125_CI)/checks.log
	@grep -q "^Checks: passed" $(G125_CI)/checks.log
	touch $@

g125-early: g125-ci-flow g125-source
	$(SIGNOFF) run signoff/tokay_rpo_125.toml -j $(SIGNOFF_JOBS) --early $(G125_CI)/$(DESIGN)_placed.def --out $(SIGNOFF_OUT)/g125_early 2>&1 | tee $(G125_DIR)/early.log
	@tail -1 $(G125_DIR)/early.log | grep -qE "SIGNOFF (PARTIAL|PASS)"

# The grade's bench in the team's simulator
g125-bench-sim: $(G125_STAMPS)/source.done
	$(MAKE) bench-sim LAYOUT=$(G125)

g125-ci: g125-early
	$(MAKE) floorplan-check LAYOUT=$(G125)

# The kit's extra DRC rules on the grade's layout, once and outside make signoff: the grade's
# configuration with extra_rules on, drc alone
g125-full-drc: $(G125_STAMPS)/gds.done
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/tokay_rpo_125.toml > $(G125_DIR)/full_drc.toml
	grep -q "^extra_rules = true$$" $(G125_DIR)/full_drc.toml
	$(SIGNOFF) run $(G125_DIR)/full_drc.toml -j 4 --only drc --out $(SIGNOFF_OUT)/g125_full_drc 2>&1 | tee $(G125_DIR)/full_drc.log
	@grep -q "^PASS  drc" $(G125_DIR)/full_drc.log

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

# Layout that the own checks read: release 1.0 (base), 1.1 (eco1), 1.2 (eco2), 2.0 (compact) or 3.0 (g125)
LAYOUT ?= base
ifeq ($(LAYOUT),base)
CHECK_RESULTS := $(RESULTS)
CHECK_DONE := $(STAMPS)/gds.done
CHECK_OUT := $(BUILD)
CHECK_RTL := $(CURDIR)/rtl
CHECK_CONFIG := $(SIGNOFF_CONFIG)
CHECK_NAME := tokay_rpo
CHECK_DESIGN := design.json
CHECK_SOURCE :=
CHECK_LOGS := $(LOGS)
FLOORPLAN_DEF ?= $(CI_DIR)/$(DESIGN)_placed.def
FLOORPLAN_DONE ?= ci-flow
UTILIZATION_ALLOWANCE := 0.0
CHAIN_ALLOWANCE := 0
else ifeq ($(LAYOUT),$(ECO))
CHECK_RESULTS := $(ECO_RESULTS)
CHECK_DONE := $(STAMPS)/eco-gds.done
CHECK_OUT := $(BUILD)/$(ECO)
CHECK_RTL := $(ECO_SRC)/rtl
CHECK_CONFIG := signoff/tokay_rpo_$(ECO).toml
CHECK_NAME := tokay_rpo_$(ECO)
CHECK_DESIGN := eco/design.json
CHECK_SOURCE := $(STAMPS)/eco-source.done
CHECK_LOGS := $(LOGS)
FLOORPLAN_DEF ?= $(ECO_RESULTS)/6_final.def
FLOORPLAN_DONE := $(STAMPS)/eco-gds.done
# The ECO adds its cells to the frozen outline: about 0.5 points
UTILIZATION_ALLOWANCE := 1.0
CHAIN_ALLOWANCE := 0
else ifeq ($(LAYOUT),$(ECO2))
CHECK_RESULTS := $(ECO2_RESULTS)
CHECK_DONE := $(STAMPS)/eco2-gds.done
CHECK_OUT := $(BUILD)/$(ECO2)
CHECK_RTL := $(ECO2_SRC)/rtl
CHECK_CONFIG := signoff/tokay_rpo_$(ECO2).toml
CHECK_NAME := tokay_rpo_$(ECO2)
CHECK_DESIGN := eco/design2.json
CHECK_SOURCE := $(STAMPS)/eco2-source.done
CHECK_LOGS := $(ECO2_LOGS)
FLOORPLAN_DEF ?= $(ECO2_RESULTS)/6_final.def
FLOORPLAN_DONE := $(STAMPS)/eco2-gds.done
UTILIZATION_ALLOWANCE := 1.0
# RESET_SEEN's spare flop joins a core chain: 5,419 core flops give 904 at most
CHAIN_ALLOWANCE := 1
else ifeq ($(LAYOUT),$(COMPACT))
CHECK_RESULTS := $(COMPACT_RESULTS)
CHECK_DONE := $(COMPACT_STAMPS)/gds.done
CHECK_OUT := $(COMPACT_DIR)/checks
CHECK_RTL := $(COMPACT_SRC)/rtl
CHECK_CONFIG := signoff/tokay_rpo_$(COMPACT).toml
CHECK_NAME := tokay_rpo_$(COMPACT)
CHECK_DESIGN := eco/design2.json
CHECK_SOURCE := $(COMPACT_STAMPS)/source.done
CHECK_LOGS := $(COMPACT_LOGS)
FLOORPLAN_DEF ?= $(COMPACT_CI)/$(DESIGN)_placed.def
FLOORPLAN_DONE ?= compact-ci-flow
FLOORPLAN_SCRIPT := scripts/check_floorplan_compact.tcl
else ifeq ($(LAYOUT),$(G125))
CHECK_RESULTS := $(G125_RESULTS)
CHECK_DONE := $(G125_STAMPS)/gds.done
CHECK_OUT := $(G125_DIR)/checks
CHECK_RTL := $(G125_SRC)/rtl
CHECK_CONFIG := signoff/tokay_rpo_125.toml
CHECK_NAME := tokay_rpo_125
CHECK_DESIGN := eco/design131.json
CHECK_SOURCE := $(G125_STAMPS)/source.done
CHECK_LOGS := $(G125_LOGS)
CHECK_SDC_DIR := constraints/g125
OCC_CORE_PERIOD := 8.0
FLOORPLAN_DEF ?= $(G125_CI)/$(DESIGN)_placed.def
FLOORPLAN_DONE ?= g125-ci-flow
FLOORPLAN_SCRIPT := scripts/check_floorplan_compact.tcl
# The grade's ring bus fence and release 2.0's pins (specification, section 125 MHz grade)
FLOORPLAN_ENV := RING_BUS_FENCE="560 1060 660 1160" FOOTPRINT_LEF=views/compact/tokay_rpo.lef
else
$(error LAYOUT is base, $(ECO), $(ECO2), $(COMPACT) or $(G125))
endif
FLOORPLAN_SCRIPT ?= scripts/check_floorplan.tcl
CHECK_SDC_DIR ?= constraints
OCC_CORE_PERIOD ?=

# Layout picture, routed if there is a routed layout
picture:
	@mkdir -p $(CHECK_OUT)
	QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(CHECK_RESULTS) CI_DIR=$(CI_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" PICTURE=$(CHECK_OUT)/tokay_rpo.png \
		$(PICTURE_EXE) -no_init -no_splash -exit flow/picture.tcl

# Sign-off of the sources: lock, design description, bench (and mutants, coverage where listed)
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/bench 2>&1 | tee $(BUILD)/bench.log
	@tail -1 $(BUILD)/bench.log | grep -qE "SIGNOFF (PARTIAL|PASS|OPEN)"

# The patched design's description and bench
eco-bench: $(STAMPS)/eco-source.done
	$(SIGNOFF) run signoff/tokay_rpo_$(ECO).toml -j $(SIGNOFF_JOBS) --only design,bench --out $(SIGNOFF_OUT)/eco_bench 2>&1 | tee $(BUILD)/eco_bench.log
	@tail -1 $(BUILD)/eco_bench.log | grep -qE "SIGNOFF (PARTIAL|PASS)"

# The second patch's description and bench
eco2-bench: $(STAMPS)/eco2-source.done
	$(SIGNOFF) run signoff/tokay_rpo_$(ECO2).toml -j $(SIGNOFF_JOBS) --only design,bench --out $(SIGNOFF_OUT)/eco2_bench 2>&1 | tee $(BUILD)/eco2_bench.log
	@tail -1 $(BUILD)/eco2_bench.log | grep -qE "SIGNOFF (PARTIAL|PASS)"

# Constraints and taps on the placed design, every mode and corner
early: ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(CI_DIR)/$(DESIGN)_placed.def --out $(SIGNOFF_OUT)/early 2>&1 | tee $(BUILD)/early.log
	@tail -1 $(BUILD)/early.log | grep -qE "SIGNOFF (PARTIAL|PASS)"

# Floorplan and scan targets of the placed design and the flow's settings; CI reads the
# placed and stitched design, sign-off the final one
floorplan-check: $(FLOORPLAN_DONE)
	@mkdir -p $(CHECK_OUT)
	DEF_FILE=$(FLOORPLAN_DEF) UTILIZATION_ALLOWANCE=$(UTILIZATION_ALLOWANCE) CHAIN_ALLOWANCE=$(CHAIN_ALLOWANCE) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
		$(FLOORPLAN_ENV) openroad -no_init -no_splash -exit $(FLOORPLAN_SCRIPT) 2>&1 | tee $(CHECK_OUT)/floorplan_check.log
floorplan-check-final: $(CHECK_DONE)
	$(MAKE) floorplan-check FLOORPLAN_DEF=$(CHECK_RESULTS)/6_final.def FLOORPLAN_DONE=$(CHECK_DONE)

# The bench's runs in the team's simulator, at the configuration's own core period
BENCH_SIM_JOBS ?= 4
bench-sim: $(CHECK_SOURCE)
	$(BENCH_SIM_CMD) $(CHECK_DESIGN) $(CHECK_OUT)/bench_sim --jobs $(BENCH_SIM_JOBS)

# Mutated copies that the bench must catch, in both simulators (tests/cases/bench_cases.txt)
bench-cases: $(STAMPS)/eco2-source.done
	scripts/bench_cases.py $(BUILD)/bench_cases --simulator $(BENCH_SIM_CMD) --source base=. --source eco2=$(ECO2_SRC) \
		--jobs 3 --parallel 4

# Four-state start-up check of the RTL
xprop: $(CHECK_SOURCE)
	XPROP_DIR=$(CHECK_OUT)/xprop RTL_DIR=$(CHECK_RTL) $(XPROP_CMD)

# The same on the final netlist
xprop-netlist: $(CHECK_DONE)
	XPROP_DIR=$(CHECK_OUT)/xprop_netlist NETLIST=$(CHECK_RESULTS)/6_final.v $(XPROP_CMD)

# Clock controller simulation with pulse widths
occ: $(CHECK_SOURCE)
	OCC_OUT=$(CHECK_OUT)/occ RTL_DIR=$(CHECK_RTL) OCC_CORE_PERIOD=$(OCC_CORE_PERIOD) $(OCC_CMD)

# Scan flush through every chain of the final netlist
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v
scan-shift: $(CHECK_DONE)
	SCAN_DIR=$(CHECK_OUT)/scan NETLIST=$(SCAN_NETLIST) LOG_DIR=$(CHECK_LOGS) $(SCAN_SHIFT_CMD)

# Clock insertion and skew per sink group on the routed layout at the slow corner
clock-insertion: $(CHECK_DONE)
	@mkdir -p $(CHECK_OUT)
	LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)" \
	DEF_FILE=$(CHECK_RESULTS)/6_final.def SDC_FILE=$(abspath $(CHECK_SDC_DIR)/func.sdc) SPEF_FILE=$(CLOCK_SPEF) \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(CHECK_OUT)/clock_insertion.txt \
		openroad -no_init -no_splash -exit scripts/clock_insertion.tcl 2>&1 | tee $(CHECK_OUT)/clock_insertion.log
CLOCK_SPEF ?= $(SIGNOFF_OUT)/$(CHECK_NAME)/parasitics/slow_1p08V_125C.spef

PATH_SDC ?= $(CHECK_SDC_DIR)/func.sdc
# Worst paths of the specification's path classes at the slow corner, on the flow's
# extraction with the slow RC scaling of the views
path-report: $(CHECK_DONE)
	@mkdir -p $(CHECK_OUT)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(CHECK_RESULTS)/6_final.spef > $(CHECK_OUT)/slow.spef
	DEF_FILE=$(CHECK_RESULTS)/6_final.def SPEF_FILE=$(CHECK_OUT)/slow.spef REPORT_FILE=$(CHECK_OUT)/paths.txt PATH_SDC=$(PATH_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		openroad -no_init -no_splash -exit scripts/path_report.tcl 2>&1 | tee $(CHECK_OUT)/path_report.log
	@grep -q "^Paths: written" $(CHECK_OUT)/path_report.log
	cat $(CHECK_OUT)/paths.txt

# Static drop of the routed grid at the typical corner, fed at the ends of the supply pins
ir-drop: $(CHECK_DONE)
	@mkdir -p $(CHECK_OUT)
	CONSTRAINTS_SDC=$(abspath $(CHECK_SDC_DIR)/func.sdc) RESULTS_DIR=$(CHECK_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
		$(LAYOUT_CMD) flow/ir_drop.tcl 2>&1 | tee $(CHECK_OUT)/ir_drop.log

# Equivalence proofs of the mutants that no test can catch (tests/proofs)
mutant-proofs:
	PROOF_BUILD=$(BUILD)/proofs tests/proofs/run.sh 2>&1 | tee $(BUILD)/mutant_proofs.log

# Whole sign-off from a clean checkout: every layout to GDS, the command on each, and the
# own scripts on each. Every check runs even after one fails; the target then fails and
# names each failed check. Only SIGNOFF PASS counts as a pass of the command.
SIGNOFF_CHECKS := signoff-run bench-sim clock-insertion ir-drop scan-shift xprop xprop-netlist occ floorplan-check-final
SIGNOFF_LAYOUTS := base $(ECO) $(ECO2) $(COMPACT) $(G125)
signoff:
	$(MAKE) clean
	$(MAKE) gds eco eco2 views compact compact-views g125 g125-views
	for layout in $(SIGNOFF_LAYOUTS); do $(MAKE) picture LAYOUT=$$layout || exit 1; done
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
		for layout in $(SIGNOFF_LAYOUTS); do \
			$(MAKE) $$check LAYOUT=$$layout || failed="$$failed $$check($$layout)"; \
		done; \
	done; \
	$(MAKE) model-check || failed="$$failed model-check($(ECO2))"; \
	$(MAKE) model-check VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS=$(COMPACT_VIEWS) MODEL_DIR=$(COMPACT_VIEWS) \
		MODEL_CHECK=$(COMPACT_DIR)/model_check || failed="$$failed model-check($(COMPACT))"; \
	$(MAKE) model-check VIEWS_RESULTS=$(G125_RESULTS) VIEWS=$(G125_VIEWS) MODEL_DIR=$(G125_VIEWS) \
		MODEL_CHECK=$(G125_DIR)/model_check || failed="$$failed model-check($(G125))"; \
	$(MAKE) mutant-proofs || failed="$$failed mutant-proofs"; \
	$(MAKE) bench-cases || failed="$$failed bench-cases"; \
	if [ -n "$$failed" ]; then \
		echo "sign-off FAILED:$$failed"; \
		exit 1; \
	fi; \
	echo "sign-off PASSED: SIGNOFF PASS on base, $(ECO), $(ECO2), $(COMPACT) and $(G125), and every own check on each"

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv
signoff-run:
	@mkdir -p $(CHECK_OUT)
	$(SIGNOFF) run $(CHECK_CONFIG) -j 12 $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(CHECK_NAME) 2>&1 | tee $(CHECK_OUT)/signoff.log
	@tail -1 $(CHECK_OUT)/signoff.log | grep -q "^SIGNOFF PASS" || { echo "signoff-run: the verdict is not SIGNOFF PASS"; exit 1; }

clean:
	rm -rf $(FLOW_WORK) $(VIEWS) $(ECO_DIR) $(ECO2_DIR) $(COMPACT_DIR) $(G125_DIR) $(BUILD)/$(ECO) $(BUILD)/$(ECO2) $(BUILD)/equivalence $(BUILD)/tokay_rpo.png

FORCE:
