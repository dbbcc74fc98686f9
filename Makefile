SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := tau_top
BUILD := build/flow
RTL_LIST ?= rtl/files.f
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE ?= doc/placement.png
export PLATFORM_DIR

# SOURCES
RTL_FILES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
FLOW_COMMON := flow/common.tcl flow/settings.tcl
MODE_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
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

# A stage runs with its log and wall time beside its checkpoint.
define run_stage
	@echo "== $(1)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); status=0; \
	  $(2) > $(BUILD)/$(1)/$(1).log 2>&1 || status=$$?; \
	  echo "$$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; exit $$status; fi
endef

.PHONY: FORCE synth floorplan pdn scan global stitch place check-floorplan ci-flow \
  check-constraints check-layout check-flow-cases broken-equiv equiv picture clean-flow

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: tools/synth.tcl flow/settings.tcl constraints/func.sdc $(RTL_LIST) $(RTL_FILES) FORCE
	$(update_stamp)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,$(call synthesize,$(BUILD)/synth))

# FLOORPLAN
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/inputs.sha: flow/floorplan.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/synth/$(TOP).v FORCE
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

$(BUILD)/global/inputs.sha: flow/global_place.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/scan/$(TOP).odb FORCE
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

$(BUILD)/place/inputs.sha: flow/detail_place.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/stitch/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/inputs.sha
	$(call run_stage,place,$(call place_and_route,flow/detail_place.tcl))

# FLOORPLAN AND SCAN TARGETS
# The placed design is held to the targets. A copy with tau_valid moved to the south edge must fail
# on that pin, which shows that the check sees a moved pin.
FLOORPLAN_CASE := tests/cases/floorplan
check-floorplan: $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/check
	@CHECK_DEF=$(BUILD)/place/$(TOP).def openroad -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check/floorplan.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $(BUILD)/check/floorplan.log; \
	  IN_DEF=$(BUILD)/place/$(TOP).def OUT_DEF=$(BUILD)/check/moved_pin.def \
	    openroad -exit $(FLOORPLAN_CASE)/move_pin.tcl > $(BUILD)/check/moved_pin.log 2>&1; \
	  if CHECK_DEF=$(BUILD)/check/moved_pin.def openroad -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check/floorplan_moved_pin.log 2>&1 \
	    || ! grep -q '^FAIL pins: tau_valid' $(BUILD)/check/floorplan_moved_pin.log; then \
	    echo "check_floorplan did not reject the moved tau_valid pin"; exit 1; fi; \
	  echo "check_floorplan rejects the moved tau_valid pin, as it must"; \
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
picture: $(BUILD)/place/$(TOP).def
	PICTURE_DEF=$< PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/global $(BUILD)/stitch \
	  $(BUILD)/place $(BUILD)/check $(BUILD)/netlist $(BUILD)/equiv $(BUILD)/broken_layout
