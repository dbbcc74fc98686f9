GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# SYNTHESIS
# Runs tools/synth.tcl from the project root. It reads SYNTH_DIR, RTL_LIST, THREADS and SYNTH_EFFORT.
SYNTH_EFFORT ?= high
synthesize = SYNTH_DIR=$(1) RTL_LIST=$(RTL_LIST) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(GATESYN) --run-record $(1)/run-record.json tools/synth.tcl

# PLACE AND ROUTE
# $(1) is a script of OpenROAD commands.
place_and_route = $(LAYPNR) -threads $(THREADS) -exit $(1)

# SIMULATION
# $(1) file list, $(2) top, $(3) seed.
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# $(1) file list, $(2) top, $(3) seed, $(4) plusargs. A netlist runs from unknown state on the kit's
# cell models with their specify blocks off.
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) -nospecify --timescale 1ns/1ps $(4)

# EQUIVALENCE
# $(1) run folder, $(2) netlist without scan outputs, $(3) synthesis stages (hints), $(4) Liberty files
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below. The RTL ties the scan outputs low, so they come off the reference, and the
# scan enable is held low. Two asynchronous clocks need control_rule off, which leaves glitches on
# clocks and resets unchecked. Only exit 0 passes.
define prove_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/net.v
	@cp -r $(3) $(1)/in/stages
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(4)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v -f $(RTL_LIST) > $(1)/ref.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	@cd $(1) && { $(EQCHECK) --config job.yaml > run.out 2>&1 || status=$$?; \
	  grep -h Verdict run.out || tail -5 run.out; exit $${status:-0}; }
endef

comma := ,
space := $(subst ,, )

# TOOL CHECK
# Each tool must answer for its version, or the build stops here.
.PHONY: check-tools
check-tools:
	@$(GATESYN) --version > /dev/null
	@$(LAYPNR) -version > /dev/null
	@$(POPPY) --version > /dev/null
	@$(EQCHECK) --version > /dev/null
