# The equivalence recipes of metal revision 1: lines 25-87 of tools/tools.mk at commit ab0e429,
# unchanged. prove_equivalence there takes the two arguments that the revision's rules pass (the
# patched RTL's file list, and a word to keep the scan outputs), and prove_netlists proves a netlist
# against a netlist. They run only in a checkout of that commit, with the rules in
# archive/metal-revision-1/rules.mk. Nothing includes this file.

# EQUIVALENCE
# $(1) run folder, $(2) netlist without scan outputs, $(3) synthesis stages (hints), $(4) Liberty files,
# $(5) the RTL's file list, RTL_LIST if not given, $(6) any word to keep the scan outputs, for a
# netlist from synthesis, which ties them low as the RTL does.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below. The RTL ties the scan outputs low, so they come off the reference, and the
# scan enable is held low. Two asynchronous clocks need control_rule off, which leaves glitches on
# clocks and resets unchecked. Only exit 0 passes.
define prove_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/net.v
	@cp -r $(3) $(1)/in/stages
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(4)) $(if $(6),,--remove-port scan_out) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v -f $(or $(5),$(RTL_LIST)) > $(1)/ref.log 2>&1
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

# $(1) run folder, $(2) golden netlist, $(3) candidate netlist, $(4) Liberty files. Two netlists of
# the kit's cells, compared with the same settings; both keep their scan outputs, which the held scan
# enable ties low in both.
define prove_netlists
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/golden.v
	@cp $(3) $(1)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	@cd $(1) && { $(EQCHECK) --config job.yaml > run.out 2>&1 || status=$$?; \
	  grep -h Verdict run.out || tail -5 run.out; exit $${status:-0}; }
endef

comma := ,
space := $(subst ,, )
