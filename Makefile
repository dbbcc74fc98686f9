SHELL := bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := tau_top
BUILD := build/flow
RTL_LIST ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE ?= $(BUILD)/final/$(TOP).png
export PLATFORM_DIR

# SOURCES
RTL_FILES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
FLOW_COMMON := flow/common.tcl flow/settings.tcl
MODE_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
FUNC_SDC := constraints/func.sdc constraints/reference.tcl
LIBERTY_FILES = $(shell echo 'source flow/settings.tcl; puts $$liberty_files' | tclsh)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the
# checksums of the inputs and is rewritten only when they differ, so an unchanged result of an
# earlier stage does not ripple down the flow.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Slacks, area and paths of a stage in a session of their own: $(1) stage, $(2) parasitics.
report_stage = REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) $(call place_and_route,flow/report_stage.tcl)

# A stage runs with its log and wall time beside its checkpoint.
define run_stage
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); status=0; \
	  { $(2); } > $(BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	  echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; exit $$status; fi
endef

.PHONY: FORCE synth floorplan pdn scan global stitch place cts groute route final gds views check-targets \
  check-clock check-vt check-m7 check-final-floorplan check-floorplan ci-flow \
  check-constraints check-layout check-flow-cases broken-equiv equiv picture clean-flow

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: tools/synth.tcl flow/settings.tcl $(FUNC_SDC) $(RTL_LIST) $(RTL_FILES) FORCE
	$(update_stamp)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,$(call synthesize,$(BUILD)/synth))

# FLOORPLAN
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/inputs.sha: flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/synth/$(TOP).v FORCE
	$(update_stamp)

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,$(call place_and_route,flow/floorplan.tcl))

# POWER GRID
pdn: $(BUILD)/pdn/$(TOP).odb

$(BUILD)/pdn/inputs.sha: flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/floorplan/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,$(call place_and_route,flow/pdn.tcl))

# SCAN SWAP
scan: $(BUILD)/scan/$(TOP).odb

$(BUILD)/scan/inputs.sha: flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/pdn/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	$(call run_stage,scan,$(call place_and_route,flow/scan_swap.tcl))

# GLOBAL PLACEMENT
global: $(BUILD)/global/$(TOP).odb

$(BUILD)/global/inputs.sha: flow/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/scan/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/global/$(TOP).odb: $(BUILD)/global/inputs.sha
	$(call run_stage,global,$(call place_and_route,flow/global_place.tcl))

# SCAN STITCH
stitch: $(BUILD)/stitch/$(TOP).odb

$(BUILD)/stitch/inputs.sha: flow/scan_stitch.tcl $(FLOW_COMMON) $(BUILD)/global/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/stitch/$(TOP).odb: $(BUILD)/stitch/inputs.sha
	$(call run_stage,stitch,$(call place_and_route,flow/scan_stitch.tcl))

# DETAILED PLACEMENT
place: $(BUILD)/place/$(TOP).def

$(BUILD)/place/inputs.sha: flow/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/stitch/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/inputs.sha
	$(call run_stage,place,$(call place_and_route,flow/detail_place.tcl))

# CLOCK TREE
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/inputs.sha: flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/place/$(TOP).def FORCE
	$(update_stamp)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,$(call place_and_route,flow/cts.tcl) && $(call report_stage,cts,placement))

# GLOBAL ROUTE
groute: $(BUILD)/groute/$(TOP).odb

$(BUILD)/groute/inputs.sha: flow/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/cts/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.sha
	$(call run_stage,groute,$(call place_and_route,flow/global_route.tcl) && $(call report_stage,groute,global_routing))

# DETAILED ROUTE
# It starts only from a global route without overflow and with setup nearly met.
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/inputs.sha: flow/detail_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/groute/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,$(call place_and_route,flow/detail_route.tcl))

# FINAL DATABASE, NETLISTS AND PARASITICS
FINAL := $(BUILD)/final
final: $(FINAL)/$(TOP).odb

$(FINAL)/inputs.sha: flow/final.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/route/$(TOP).odb FORCE
	$(update_stamp)

$(FINAL)/$(TOP).odb: $(FINAL)/inputs.sha
	$(call run_stage,final,$(call place_and_route,flow/final.tcl))

# GDS
# The router writes no layout, so the routed DEF is streamed by KLayout with the kit's cell layouts.
# The kit has no layout for its memories, which stay empty cells.
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
KIT_LEFS = $(shell echo 'source flow/settings.tcl; puts "$$tech_lef $$cell_lefs"' | tclsh)
gds: $(FINAL)/$(TOP).gds

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(FINAL)/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --empty 'fakeram.*' --out $@ \
	  > $(FINAL)/gds.log 2>&1 || { cat $(FINAL)/gds.log; exit 1; }
	@tail -1 $(FINAL)/gds.log

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, so that no corner borrows another's delays.
VIEWS := build/views
MODES := func shift capture
VIEW_FILES := $(foreach corner,SS TT FF,$(VIEWS)/$(TOP)_$(corner).lib) $(VIEWS)/$(TOP).lef \
  $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
views: $(VIEW_FILES)

$(VIEWS)/$(TOP)_%.lib: $(FINAL)/$(TOP).odb flow/write_views.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* VIEW_DIR=$(VIEWS) $(call place_and_route,flow/write_views.tcl) > $(VIEWS)/$(TOP)_$*.log 2>&1

$(VIEWS)/$(TOP).lef: $(FINAL)/$(TOP).odb flow/write_abstract.tcl
	@mkdir -p $(VIEWS)
	VIEW_DIR=$(VIEWS) $(call place_and_route,flow/write_abstract.tcl) > $(VIEWS)/$(TOP)_lef.log 2>&1

$(VIEWS)/$(TOP)_%.sdc: $(FINAL)/$(TOP).odb flow/write_mode_sdc.tcl constraints/%.sdc constraints/reference.tcl
	@mkdir -p $(VIEWS)
	VIEW_MODE=$* VIEW_DIR=$(VIEWS) $(call place_and_route,flow/write_mode_sdc.tcl) > $(VIEWS)/$(TOP)_$*_sdc.log 2>&1

# OWN TARGETS ON THE FINAL LAYOUT
# Targets that the sign-off command does not measure: the clock tree, the SLVT share, M7 track use,
# and the floorplan and scan targets. Each check is also run once on a broken copy, which it must reject.
TARGET_CASE := tests/cases/targets
CHECK_DIR := $(BUILD)/check
check-targets: check-clock check-vt check-m7 check-final-floorplan

check-clock: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_STAGE=final CHECK_PARASITICS=$(FINAL)/$(TOP)_CORNER.spef $(call place_and_route,scripts/check_clock.tcl) \
	  > $(CHECK_DIR)/clock.log 2>&1 || status=$$?; grep -hE '^(FAIL|check_clock)' $(CHECK_DIR)/clock.log; \
	  IN_STAGE=cts OUT_STAGE=broken_clock $(call place_and_route,$(TARGET_CASE)/break_clock.tcl) > $(CHECK_DIR)/broken_clock_build.log 2>&1; \
	  if CHECK_STAGE=broken_clock CHECK_PARASITICS=placement $(call place_and_route,scripts/check_clock.tcl) \
	    > $(CHECK_DIR)/broken_clock.log 2>&1 || ! grep -q '^FAIL port register' $(CHECK_DIR)/broken_clock.log \
	    || ! grep -q '^FAIL macro' $(CHECK_DIR)/broken_clock.log \
	    || ! grep -q '^FAIL register clock mean' $(CHECK_DIR)/broken_clock.log; then \
	    echo "check_clock did not reject a late port register, an early macro tap and an early register port tree"; exit 1; fi; \
	  echo "check_clock rejects a late port register, an early macro tap and an early register port tree, as it must"; exit $${status:-0}

check-vt: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@tclsh scripts/check_vt.tcl $(FINAL)/$(TOP).def || status=$$?; \
	  tclsh $(TARGET_CASE)/slvt_heavy.tcl $(FINAL)/$(TOP).def $(CHECK_DIR)/slvt_heavy.def; \
	  if tclsh scripts/check_vt.tcl $(CHECK_DIR)/slvt_heavy.def > $(CHECK_DIR)/slvt_heavy.log 2>&1; then \
	    echo "check_vt passed a design with a third of its cells SLVT"; exit 1; fi; \
	  echo "check_vt rejects a third of the cells in SLVT, as it must"; exit $${status:-0}

check-m7: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL)/$(TOP).def openroad -exit scripts/check_m7.tcl > $(CHECK_DIR)/m7.log 2>&1 || status=$$?; \
	  grep -hE '^(FAIL|check_m7)' $(CHECK_DIR)/m7.log | tail -5; \
	  IN_DEF=$(FINAL)/$(TOP).def OUT_DEF=$(CHECK_DIR)/m7_band_wire.def openroad -exit $(TARGET_CASE)/m7_band_wire.tcl \
	    > $(CHECK_DIR)/m7_band_wire_build.log 2>&1; \
	  if CHECK_DEF=$(CHECK_DIR)/m7_band_wire.def openroad -exit scripts/check_m7.tcl > $(CHECK_DIR)/m7_band_wire.log 2>&1 \
	    || ! grep -q '^FAIL M7: supply VSS on reserved track' $(CHECK_DIR)/m7_band_wire.log; then \
	    echo "check_m7 did not reject a strap in a reserved band"; exit 1; fi; \
	  echo "check_m7 rejects a strap in a reserved band, as it must"; exit $${status:-0}

check-final-floorplan: $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(FINAL)/$(TOP).def openroad -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_final.log 2>&1 \
	  || status=$$?; grep -hE '^(FAIL|utilisation|check_floorplan)' $(CHECK_DIR)/floorplan_final.log; \
	  IN_DEF=$(FINAL)/$(TOP).def OUT_DEF=$(CHECK_DIR)/thin_routed.def \
	    openroad -exit $(FLOORPLAN_CASE)/thin_routed.tcl > $(CHECK_DIR)/thin_routed.log 2>&1; \
	  if CHECK_DEF=$(CHECK_DIR)/thin_routed.def openroad -exit scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan_thin_routed.log 2>&1 \
	    || ! grep -q '^FAIL utilisation .* at the routed stage' $(CHECK_DIR)/floorplan_thin_routed.log; then \
	    echo "check_floorplan did not reject a routed design under its utilisation band"; exit 1; fi; \
	  echo "check_floorplan rejects a routed design under its utilisation band, as it must"; exit $${status:-0}

# FLOORPLAN AND SCAN TARGETS
# The placed design is held to the targets. A copy with tau_valid moved to the south edge must fail
# on that pin, which shows that the check sees a moved pin.
FLOORPLAN_CASE := tests/cases/floorplan
check-floorplan: $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/check
	@CHECK_DEF=$(BUILD)/place/$(TOP).def openroad -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check/floorplan.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|utilisation|check_floorplan)' $(BUILD)/check/floorplan.log; \
	  IN_DEF=$(BUILD)/place/$(TOP).def OUT_DEF=$(BUILD)/check/moved_pin.def \
	    openroad -exit $(FLOORPLAN_CASE)/move_pin.tcl > $(BUILD)/check/moved_pin.log 2>&1; \
	  if CHECK_DEF=$(BUILD)/check/moved_pin.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check/floorplan_moved_pin.log 2>&1 \
	    || ! grep -q '^FAIL pins: tau_valid' $(BUILD)/check/floorplan_moved_pin.log; then \
	    echo "check_floorplan did not reject the moved tau_valid pin"; exit 1; fi; \
	  echo "check_floorplan rejects the moved tau_valid pin, as it must"; \
	  IN_DEF=$(BUILD)/place/$(TOP).def OUT_DEF=$(BUILD)/check/ungated.def \
	    openroad -exit $(FLOORPLAN_CASE)/ungate_scan_out.tcl > $(BUILD)/check/ungated.log 2>&1; \
	  if CHECK_DEF=$(BUILD)/check/ungated.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check/floorplan_ungated.log 2>&1 \
	    || ! grep -q '^FAIL scan: 11 scan outputs gated by scan_en' $(BUILD)/check/floorplan_ungated.log; then \
	    echo "check_floorplan did not reject an ungated scan output"; exit 1; fi; \
	  echo "check_floorplan rejects an ungated scan output, as it must"; \
	  exit $${status:-0}

# CI
# The flow through global placement and scan stitching, held to its constraints in every mode, its
# macros and supplies, and proved equal to the RTL.
ci-flow: check-constraints check-layout equiv

check-constraints: $(BUILD)/stitch/$(TOP).odb
	@mkdir -p $(BUILD)/check
	@for sdc in $(MODE_SDC); do \
	  MODE_SDC=$$sdc CHECK_STAGE=stitch $(call place_and_route,scripts/check_constraints.tcl) \
	    > $(BUILD)/check/$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  grep -hE '^(FAULT|constraints)' $(BUILD)/check/$$(basename $$sdc .sdc).log; \
	done; exit $${status:-0}

check-layout: $(BUILD)/stitch/$(TOP).odb
	@mkdir -p $(BUILD)/check
	@CHECK_STAGE=stitch $(call place_and_route,scripts/check_layout.tcl) > $(BUILD)/check/layout.log 2>&1 \
	  || status=$$?; grep -hE '^(FAULT|layout)' $(BUILD)/check/layout.log; exit $${status:-0}

EQUIV_DIR := $(shell realpath -m $(BUILD)/equiv)
BROKEN_EQUIV_DIR := $(shell realpath -m $(BUILD)/check/broken_equiv)

equiv: $(BUILD)/netlist/verdict.txt

$(BUILD)/netlist/verdict.txt: $(BUILD)/stitch/$(TOP).odb $(RTL_LIST) $(RTL_FILES)
	@mkdir -p $(BUILD)/netlist
	NETLIST_STAGE=stitch NETLIST_DIR=$(BUILD)/netlist \
	  $(call place_and_route,flow/write_netlist.tcl) > $(BUILD)/netlist/netlist.log 2>&1
	$(call prove_equivalence,$(EQUIV_DIR),$(BUILD)/netlist/$(TOP)_no_scan_out.v,$(BUILD)/synth/stages,$(LIBERTY_FILES))
	grep -h Verdict $(EQUIV_DIR)/run.out > $@

# CHECKS OF THE CI CHECKS
# Broken copies of the functional constraints and of the stitched layout must fail the CI checks,
# with the faults that were planted.
check-flow-cases: $(BUILD)/stitch/$(TOP).odb $(BUILD)/netlist/verdict.txt
	@mkdir -p $(BUILD)/check
	@tclsh $(FLOORPLAN_CASE)/break_constraints.tcl constraints/func.sdc $(BUILD)/check/broken_func.sdc
	@if MODE_SDC=$(BUILD)/check/broken_func.sdc CHECK_STAGE=stitch $(call place_and_route,scripts/check_constraints.tcl) \
	  > $(BUILD)/check/broken_constraints.log 2>&1; then echo "check_constraints passed broken constraints"; exit 1; fi
	@grep -q "port 'rst_n_gone' not found" $(BUILD)/check/broken_constraints.log
	@grep -q "unconstrained endpoint.* tau_data" $(BUILD)/check/broken_constraints.log
	@echo "check_constraints rejects a missing port and the unconstrained tau bus, as it must"
	@IN_STAGE=stitch OUT_STAGE=broken_reset $(call place_and_route,$(FLOORPLAN_CASE)/bypass_reset_sync.tcl) \
	  > $(BUILD)/check/broken_reset_build.log 2>&1
	@if MODE_SDC=constraints/func.sdc CHECK_STAGE=broken_reset $(call place_and_route,scripts/check_constraints.tcl) \
	  > $(BUILD)/check/broken_reset.log 2>&1; then echo "check_constraints passed a reset that skips its synchroniser"; exit 1; fi
	@grep -q "rst_n reaches the data pin of" $(BUILD)/check/broken_reset.log
	@echo "check_constraints rejects a core reset that skips the flops behind its synchroniser, as it must"
	@IN_STAGE=stitch OUT_STAGE=broken_layout $(call place_and_route,$(FLOORPLAN_CASE)/break_layout.tcl) \
	  > $(BUILD)/check/broken_layout_build.log 2>&1
	@if CHECK_STAGE=broken_layout $(call place_and_route,scripts/check_layout.tcl) \
	  > $(BUILD)/check/broken_layout.log 2>&1; then echo "check_layout passed a broken layout"; exit 1; fi
	@grep -q "overlaps" $(BUILD)/check/broken_layout.log
	@grep -q "supply pins are on no supply net" $(BUILD)/check/broken_layout.log
	@echo "check_layout rejects an overlapping macro and an open supply pin, as it must"
	@if $(MAKE) --no-print-directory broken-equiv > $(BUILD)/check/broken_equiv.log 2>&1; then \
	  echo "the equivalence proof passed a broken netlist"; exit 1; fi
	@grep -q "NOT-EQUIVALENT" $(BROKEN_EQUIV_DIR)/run.out
	@echo "the equivalence proof rejects an inverted tau_data bit, as it must"

broken-equiv:
	@tclsh $(FLOORPLAN_CASE)/break_netlist.tcl $(BUILD)/netlist/$(TOP)_no_scan_out.v $(BUILD)/check/broken_netlist.v
	$(call prove_equivalence,$(BROKEN_EQUIV_DIR),$(BUILD)/check/broken_netlist.v,$(BUILD)/synth/stages,$(LIBERTY_FILES))

# PICTURE
# A small picture of the routed layout.
picture: $(FINAL)/$(TOP).odb
	PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/global $(BUILD)/stitch \
	  $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final $(BUILD)/check $(BUILD)/netlist \
	  $(BUILD)/equiv $(BUILD)/broken_layout $(BUILD)/broken_clock $(VIEWS)

# SCAN SHIFT AND UNKNOWN STATE
# Each run takes a copy of its netlist, because the flow may write a new one meanwhile. The kit models
# only its RVT cells, so the LVT and SLVT cells get renamed copies in the build folder.
DFT := build/dft
DFT_CASE := tests/cases/dft
SIM_MACROS := sim/fakeram7_128x64.sv sim/fakeram_256x64.sv
sim_list = { cat $(DFT)/cells/cells.f; printf '%s\n' $(SIM_MACROS) $(1) $(2); } > $(3)

.PHONY: scan-sim xcheck check-dft-cases

$(DFT)/cells/cells.f: scripts/sim_cells.sh
	@bash scripts/sim_cells.sh $(DFT)/cells

# Chain lengths and polarity are traced from the routed netlist, then every chain is shifted.
scan-sim: $(FINAL)/$(TOP).v $(DFT)/cells/cells.f scripts/scan_chains.tcl scripts/netlist.tcl tb/scan_shift_tb.sv
	@mkdir -p $(DFT)/scan
	@cp $(FINAL)/$(TOP).v $(DFT)/scan/$(TOP).v
	@tclsh scripts/scan_chains.tcl $(DFT)/scan/$(TOP).v $(DFT)/scan/chains.txt $(DFT)/scan/order.txt \
	  > $(DFT)/scan/chains.log 2>&1 || { grep -h FAIL $(DFT)/scan/chains.log; echo "SCAN FAIL"; exit 1; }
	@$(call sim_list,$(DFT)/scan/$(TOP).v,tb/scan_shift_tb.sv,$(DFT)/scan/files.f)
	@$(call simulate_netlist,$(DFT)/scan/files.f,scan_shift_tb,1,+chains=$(DFT)/scan/chains.txt) \
	  > $(DFT)/scan/sim.log 2>&1 || status=$$?; \
	  sed -n '/^chain  flops/,/chains pass$$/p' $(DFT)/scan/sim.log; \
	  if [ -n "$$status" ] || ! grep -q '^SCAN PASS' $(DFT)/scan/sim.log; then echo "SCAN FAIL"; exit 1; fi; \
	  echo "SCAN PASS"

# Both netlists start unknown, take both resets with the clocks running and idle after the release.
xcheck: $(BUILD)/synth/$(TOP).v $(FINAL)/$(TOP).v $(DFT)/cells/cells.f tb/xcheck_tb.sv
	@mkdir -p $(DFT)/xcheck
	@cp $(BUILD)/synth/$(TOP).v $(DFT)/xcheck/synth.v
	@cp $(FINAL)/$(TOP).v $(DFT)/xcheck/final.v
	@for stage in synth final; do \
	  $(call sim_list,$(DFT)/xcheck/$$stage.v,tb/xcheck_tb.sv,$(DFT)/xcheck/$$stage.f); \
	  $(call simulate_netlist,$(DFT)/xcheck/$$stage.f,xcheck_tb,1,) > $(DFT)/xcheck/$$stage.log 2>&1 || status=1; \
	  echo "== $$stage netlist"; sed -n '/^before reset/,/^register read/p' $(DFT)/xcheck/$$stage.log; \
	  grep -q '^XCHECK PASS' $(DFT)/xcheck/$$stage.log || status=1; \
	done; \
	if [ -n "$$status" ]; then echo "XCHECK FAIL"; exit 1; fi; echo "XCHECK PASS"

# Broken copies must fail: two chains crossed, a flop on the falling clock edge, and a control flop
# without its reset.
check-dft-cases: scan-sim xcheck
	@mkdir -p $(DFT)/cases
	@tclsh $(DFT_CASE)/swap_chain_cells.tcl $(DFT)/scan/$(TOP).v $(DFT)/scan/order.txt $(DFT)/cases/swapped.v
	@if tclsh scripts/scan_chains.tcl $(DFT)/cases/swapped.v $(DFT)/cases/swapped_chains.txt \
	  > $(DFT)/cases/swapped_chains.log 2>&1 || ! grep -q '^FAIL chain 3 ends on scan_out\[7\]' $(DFT)/cases/swapped_chains.log; then \
	  echo "the chain trace did not reject two crossed chains"; exit 1; fi
	@$(call sim_list,$(DFT)/cases/swapped.v,tb/scan_shift_tb.sv,$(DFT)/cases/swapped.f)
	@if $(call simulate_netlist,$(DFT)/cases/swapped.f,scan_shift_tb,1,+chains=$(DFT)/scan/chains.txt) \
	  > $(DFT)/cases/swapped.log 2>&1 || ! grep -q '^SCAN FAIL' $(DFT)/cases/swapped.log; then \
	  echo "the shift passed two crossed chains"; exit 1; fi
	@echo "the chain trace and the shift reject two crossed chains, as they must"
	@tclsh $(DFT_CASE)/falling_edge_flop.tcl $(DFT)/scan/$(TOP).v $(DFT)/scan/order.txt $(DFT)/cases/falling_edge.v
	@tclsh scripts/scan_chains.tcl $(DFT)/cases/falling_edge.v $(DFT)/cases/falling_edge_chains.txt \
	  > $(DFT)/cases/falling_edge_chains.log 2>&1
	@$(call sim_list,$(DFT)/cases/falling_edge.v,tb/scan_shift_tb.sv,$(DFT)/cases/falling_edge.f)
	@if $(call simulate_netlist,$(DFT)/cases/falling_edge.f,scan_shift_tb,1,+chains=$(DFT)/cases/falling_edge_chains.txt) \
	  > $(DFT)/cases/falling_edge.log 2>&1 || ! grep -q '^SCAN FAIL' $(DFT)/cases/falling_edge.log; then \
	  echo "the shift passed a flop on the falling edge"; exit 1; fi
	@echo "the shift rejects a flop on the falling edge, as it must"
	@tclsh $(DFT_CASE)/cut_control_reset.tcl $(DFT)/xcheck/synth.v $(DFT)/cases/reset_cut.v
	@$(call sim_list,$(DFT)/cases/reset_cut.v,tb/xcheck_tb.sv,$(DFT)/cases/reset_cut.f)
	@if $(call simulate_netlist,$(DFT)/cases/reset_cut.f,xcheck_tb,1,) > $(DFT)/cases/reset_cut.log 2>&1 \
	  || ! grep -q '^XCHECK FAIL' $(DFT)/cases/reset_cut.log; then \
	  echo "the unknown-state check passed a control flop without reset"; exit 1; fi
	@grep -h '^ tau_valid' $(DFT)/cases/reset_cut.log
	@echo "the unknown-state check rejects a control flop without reset, as it must"

# LATE CHANGE
# The tau bus moves to the north edge by a script on the routed database, with the change's own
# functional constraints. It gets its own GDS, views and sign-off configuration. Its netlist is proved
# equal to the unchanged RTL.
ECO := build/eco
ECO_VIEWS := $(ECO)/views
ECO_SDC := eco/func.sdc constraints/reference.tcl
ECO_VIEW_FILES := $(foreach corner,SS TT FF,$(ECO_VIEWS)/$(TOP)_$(corner).lib) $(ECO_VIEWS)/$(TOP).lef \
  $(foreach mode,$(MODES),$(ECO_VIEWS)/$(TOP)_$(mode).sdc)
ECO_EQUIV_DIR := $(shell realpath -m $(ECO)/equiv)
.PHONY: eco eco-gds eco-views eco-equiv check-eco
eco: $(ECO)/$(TOP).odb

$(ECO)/inputs.sha: flow/eco.tcl $(FLOW_COMMON) $(ECO_SDC) $(FINAL)/$(TOP).odb FORCE
	$(update_stamp)

$(ECO)/$(TOP).odb: $(ECO)/inputs.sha
	@echo "== eco"
	@$(call place_and_route,flow/eco.tcl) > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	@cat $(ECO)/eco.txt

eco-gds: $(ECO)/$(TOP).gds

$(ECO)/$(TOP).gds: $(ECO)/$(TOP).odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(ECO)/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --empty 'fakeram.*' --out $@ \
	  > $(ECO)/gds.log 2>&1 || { cat $(ECO)/gds.log; exit 1; }
	@tail -1 $(ECO)/gds.log

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO)/$(TOP).odb flow/write_views.tcl $(ECO_SDC)
	@mkdir -p $(ECO_VIEWS)
	VIEW_SOURCE=$(ECO) VIEW_SDC=eco/func.sdc VIEW_CORNER=$* VIEW_DIR=$(ECO_VIEWS) \
	  $(call place_and_route,flow/write_views.tcl) > $(ECO_VIEWS)/$(TOP)_$*.log 2>&1

$(ECO_VIEWS)/$(TOP).lef: $(ECO)/$(TOP).odb flow/write_abstract.tcl
	@mkdir -p $(ECO_VIEWS)
	VIEW_SOURCE=$(ECO) VIEW_DIR=$(ECO_VIEWS) $(call place_and_route,flow/write_abstract.tcl) > $(ECO_VIEWS)/$(TOP)_lef.log 2>&1

$(ECO_VIEWS)/$(TOP)_func.sdc: $(ECO)/$(TOP).odb flow/write_mode_sdc.tcl $(ECO_SDC)
	@mkdir -p $(ECO_VIEWS)
	VIEW_SOURCE=$(ECO) VIEW_SDC=eco/func.sdc VIEW_MODE=func VIEW_DIR=$(ECO_VIEWS) \
	  $(call place_and_route,flow/write_mode_sdc.tcl) > $(ECO_VIEWS)/$(TOP)_func_sdc.log 2>&1

$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO)/$(TOP).odb flow/write_mode_sdc.tcl constraints/%.sdc constraints/reference.tcl
	@mkdir -p $(ECO_VIEWS)
	VIEW_SOURCE=$(ECO) VIEW_MODE=$* VIEW_DIR=$(ECO_VIEWS) \
	  $(call place_and_route,flow/write_mode_sdc.tcl) > $(ECO_VIEWS)/$(TOP)_$*_sdc.log 2>&1

eco-equiv: $(ECO)/netlist/verdict.txt

$(ECO)/netlist/verdict.txt: $(ECO)/$(TOP).odb $(RTL_LIST) $(RTL_FILES)
	@mkdir -p $(ECO)/netlist
	NETLIST_STAGE=../eco NETLIST_DIR=$(ECO)/netlist \
	  $(call place_and_route,flow/write_netlist.tcl) > $(ECO)/netlist/netlist.log 2>&1
	$(call prove_equivalence,$(ECO_EQUIV_DIR),$(ECO)/netlist/$(TOP)_no_scan_out.v,$(BUILD)/synth/stages,$(LIBERTY_FILES))
	grep -h Verdict $(ECO_EQUIV_DIR)/run.out > $@

# The late change's layout is held to the floorplan and scan targets with the tau bus on the north
# edge. The base layout, whose tau bus is on the east edge, must fail that check.
check-eco: $(ECO)/$(TOP).odb $(FINAL)/$(TOP).odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(ECO)/$(TOP).def CHECK_REVISION=eco openroad -exit scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/floorplan_eco.log 2>&1 || status=$$?; grep -hE '^(FAIL|utilisation|check_floorplan)' $(CHECK_DIR)/floorplan_eco.log; \
	  if CHECK_DEF=$(FINAL)/$(TOP).def CHECK_REVISION=eco openroad -exit scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan_eco_base.log 2>&1 || ! grep -q '^FAIL pins: tau_data\[0\] on the east edge, not north' $(CHECK_DIR)/floorplan_eco_base.log; then \
	    echo "check_floorplan passed the base layout as the late change"; exit 1; fi; \
	  echo "check_floorplan rejects the base layout's tau bus as the late change's, as it must"; exit $${status:-0}

# HAND-OFF AND SIGN-OFF
# The whole build: routed database, GDS and the hand-off views of both revisions.
.PHONY: all signoff
all: final gds views eco eco-gds eco-views

# The sign-off command, then the project's own checks of what it does not judge.
signoff: all
	@status=0; \
	  signoff run signoff/tau.toml --out build/signoff/tau || status=1; \
	  signoff run signoff/tau-eco.toml --out build/signoff/tau-eco || status=1; \
	  $(MAKE) check-targets scan-sim xcheck check-eco eco-equiv || status=1; \
	  exit $$status
