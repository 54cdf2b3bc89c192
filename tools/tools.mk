# Tools and their command lines, included by the top Makefile

SYNTH_EXE ?= /usr/local/bin/gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= /usr/local/bin/eqcheck
PICTURE_EXE ?= openroad

# The flow runs every layout step in the place-and-route tool
export OPENROAD_EXE := $(LAYOUT_EXE)

# Synthesis: script, netlist, stages for the equivalence check, SDC, sources
SYNTH_SCRIPT_FILE := tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT_FILE)
# The 125 MHz grade is synthesized at high effort, which builds at the default effort too and
# keeps the faster netlist
G125_SYNTH_EFFORT := high

# Layout session on a saved database
LAYOUT_CMD = $(LAYOUT_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# The router's own options for the metal-only ECO's routing
ROUTE_HOOKS := $(CURDIR)/tools/route_hooks.tcl

# Equivalence: reference from the RTL without the scan outputs
EQUIV_REF_CMD = $(SYNTH_EXE) ref --top $(DESIGN) --threads $(NUM_CORES) \
	--lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	$(foreach port,$(SCAN_OUT_PORTS),--remove-port $(port))

# Equivalence of the CI flow's last netlist, after stitching and placement, with the RTL.
# The checker refuses links and inputs in its own folder: it runs in the real build
# folder, with its inputs one folder below.
EQUIV_DIR = $(BUILD)/equivalence
comma := ,
space := $(subst x, ,x)
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equivalence
equivalence: $(CI_DIR)/checks.done
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REF_CMD) -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt \
		$(abspath $(RTL)) 2>&1 | tee $(EQUIV_DIR)/reference.log
	RESULTS_DIR=$(RESULTS) NETLIST=$(EQUIV_DIR)/in/netlist.v SCAN_OUT_PORTS="$(SCAN_OUT_PORTS)" \
		$(LAYOUT_CMD) flow/functional_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(addprefix in/,$(notdir $(EQUIV_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_link, clk_ring, clk_scan]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml

# Own simulations in the simulator
BENCH_SIM_CMD = tools/sim/bench.py
XPROP_CMD = tools/sim/xprop.sh
OCC_CMD = tools/sim/occ.sh
SCAN_SHIFT_CMD = tools/sim/scan_shift.sh

# A constraints file that synthesis could not read in full stops the stage
SYNTH_SDC_CHECK = ! grep -E "SDC-002.*(couldn't read|no such variable|nothing is named)"
