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

.PHONY: FORCE synth floorplan pdn scan global stitch spares place cts port_hold groute route port_hold_eco final gds views check-targets \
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

# SPARE CELLS
# Spare groups on their grid, after global placement and scan stitching, locked in place from here on.
spares: $(BUILD)/spares/$(TOP).odb

$(BUILD)/spares/inputs.sha: flow/spares.tcl $(FLOW_COMMON) $(BUILD)/stitch/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/spares/$(TOP).odb: $(BUILD)/spares/inputs.sha
	$(call run_stage,spares,$(call place_and_route,flow/spares.tcl))

# DETAILED PLACEMENT
place: $(BUILD)/place/$(TOP).def

$(BUILD)/place/inputs.sha: flow/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/spares/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/inputs.sha
	$(call run_stage,place,$(call place_and_route,flow/detail_place.tcl))

# CLOCK TREE
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/inputs.sha: flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/place/$(TOP).def FORCE
	$(update_stamp)

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,$(call place_and_route,flow/cts.tcl) && $(call report_stage,cts,placement))

# INPUT PORT HOLD
# Delay buffers in front of the registers that input ports reach, up to the ports' own hold target.
port_hold: $(BUILD)/port_hold/$(TOP).odb

$(BUILD)/port_hold/inputs.sha: flow/port_hold.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/cts/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/port_hold/$(TOP).odb: $(BUILD)/port_hold/inputs.sha
	$(call run_stage,port_hold,$(call place_and_route,flow/port_hold.tcl))

# GLOBAL ROUTE
groute: $(BUILD)/groute/$(TOP).odb

$(BUILD)/groute/inputs.sha: flow/global_route.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/port_hold/$(TOP).odb FORCE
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

# INPUT PORT HOLD ON EXTRACTED WIRES
# The routed layout is extracted and each input port measured at FF in function and shift mode; paths
# still under the target get buffers by an ECO on the routed database.
port_hold_eco: $(BUILD)/port_hold_eco/$(TOP).odb

$(BUILD)/port_hold_eco/inputs.sha: flow/port_hold_measure.tcl flow/port_hold_eco.tcl $(FLOW_COMMON) $(MODE_SDC) \
  constraints/reference.tcl $(BUILD)/route/$(TOP).odb FORCE
	$(update_stamp)

$(BUILD)/port_hold_eco/$(TOP).odb: $(BUILD)/port_hold_eco/inputs.sha
	$(call run_stage,port_hold_eco,PORT_HOLD_MODE=func $(call place_and_route,flow/port_hold_measure.tcl) && \
	  PORT_HOLD_MODE=shift $(call place_and_route,flow/port_hold_measure.tcl) && \
	  $(call place_and_route,flow/port_hold_eco.tcl))

# FINAL DATABASE, NETLISTS AND PARASITICS
FINAL := $(BUILD)/final
final: $(FINAL)/$(TOP).odb

$(FINAL)/inputs.sha: flow/final.tcl $(FLOW_COMMON) $(FUNC_SDC) $(BUILD)/port_hold_eco/$(TOP).odb FORCE
	$(update_stamp)

$(FINAL)/$(TOP).odb: $(FINAL)/inputs.sha
	$(call run_stage,final,$(call place_and_route,flow/final.tcl))

# The netlists and DEF come with the final database, so that a target that reads them (and a dry run
# in a clean tree) knows how they are made.
$(FINAL)/$(TOP).v $(FINAL)/$(TOP).def $(FINAL)/spares.rpt: $(FINAL)/$(TOP).odb ;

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

# CHECK SCRIPTS
# Every check runs from its own script in tests/run, which takes the build folders and the commands
# of the router and the simulator from here. The simulator's command keeps $1 to $4 for the script
# to fill in: file list, top, seed and plusargs.
RUN_CHECK = TOP=$(TOP) BUILD=$(BUILD) FINAL=$(FINAL) CHECK_DIR=$(CHECK_DIR) DFT=$(DFT) ECO=$(ECO) \
  SIM_MACROS='$(SIM_MACROS)' PLACE_AND_ROUTE='$(call place_and_route,)' \
  SIMULATE_NETLIST='$(call simulate_netlist,"$$1","$$2","$$3",$$4)' bash

# OWN TARGETS ON THE FINAL LAYOUT
# Targets that the sign-off command does not measure: the clock tree, the SLVT share, M7 track use,
# and the floorplan and scan targets. Each check is also run once on a broken copy, which it must reject.
CHECK_DIR := $(BUILD)/check
check-targets: check-clock check-vt check-m7 check-final-floorplan

check-clock: $(FINAL)/$(TOP).odb
	@$(RUN_CHECK) tests/run/check_clock.sh

check-vt: $(FINAL)/$(TOP).odb
	@$(RUN_CHECK) tests/run/check_vt.sh

check-m7: $(FINAL)/$(TOP).odb
	@$(RUN_CHECK) tests/run/check_m7.sh

check-final-floorplan: $(FINAL)/$(TOP).odb
	@$(RUN_CHECK) tests/run/check_final_floorplan.sh

# FLOORPLAN AND SCAN TARGETS
# The placed design is held to the targets. A copy with tau_valid moved to the south edge must fail
# on that pin, which shows that the check sees a moved pin.
FLOORPLAN_CASE := tests/cases/floorplan
check-floorplan: $(BUILD)/place/$(TOP).def
	@$(RUN_CHECK) tests/run/check_floorplan.sh

# CI
# The flow through global placement and scan stitching, held to its constraints in every mode, its
# macros and supplies, and proved equal to the RTL.
ci-flow: check-constraints check-layout equiv

check-constraints: $(BUILD)/stitch/$(TOP).odb
	@MODE_FILES='$(MODE_SDC)' $(RUN_CHECK) tests/run/check_constraints.sh

check-layout: $(BUILD)/stitch/$(TOP).odb
	@$(RUN_CHECK) tests/run/check_layout.sh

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
	@MAKE='$(MAKE_COMMAND)' BROKEN_EQUIV_DIR=$(BROKEN_EQUIV_DIR) $(RUN_CHECK) tests/run/check_flow_cases.sh

broken-equiv:
	@tclsh $(FLOORPLAN_CASE)/break_netlist.tcl $(BUILD)/netlist/$(TOP)_no_scan_out.v $(BUILD)/check/broken_netlist.v
	$(call prove_equivalence,$(BROKEN_EQUIV_DIR),$(BUILD)/check/broken_netlist.v,$(BUILD)/synth/stages,$(LIBERTY_FILES))

# PICTURE
# A small picture of the routed layout.
picture: $(FINAL)/$(TOP).odb
	PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$(PICTURE) QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/global $(BUILD)/stitch \
	  $(BUILD)/spares $(BUILD)/place $(BUILD)/cts $(BUILD)/port_hold $(BUILD)/groute $(BUILD)/route $(BUILD)/port_hold_eco $(BUILD)/final $(BUILD)/check $(BUILD)/netlist \
	  $(BUILD)/equiv $(BUILD)/broken_layout $(BUILD)/broken_clock $(VIEWS)

# SCAN SHIFT AND UNKNOWN STATE
# Each run takes a copy of its netlist, because the flow may write a new one meanwhile. The kit models
# only its RVT cells, so the LVT and SLVT cells get renamed copies in the build folder.
DFT := build/dft
SIM_MACROS := sim/fakeram7_128x64.sv sim/fakeram_256x64.sv

.PHONY: scan-sim xcheck xcheck-rtl check-dft-cases

$(DFT)/cells/cells.f: scripts/sim_cells.sh
	@bash scripts/sim_cells.sh $(DFT)/cells

# Chain lengths and polarity are traced from the routed netlist, then every chain is shifted.
scan-sim: $(FINAL)/$(TOP).v $(DFT)/cells/cells.f scripts/scan_chains.tcl scripts/netlist.tcl tb/scan_shift_tb.sv
	@$(RUN_CHECK) tests/run/scan_sim.sh

# Both netlists start unknown, take both resets with the clocks running and idle after the release.
xcheck: $(BUILD)/synth/$(TOP).v $(FINAL)/$(TOP).v $(DFT)/cells/cells.f tb/xcheck_tb.sv
	@$(RUN_CHECK) tests/run/xcheck.sh

# The same bench on the RTL, in four states: a port that the RTL leaves undriven is unknown there, where
# the sign-off bench's two states read 0 and synthesis ties the port low. A copy without the scan_out
# tie must fail on scan_out.
xcheck-rtl: $(DFT)/cells/cells.f tb/xcheck_tb.sv $(RTL_LIST) $(RTL_FILES) $(SIM_MACROS)
	@RTL_LIST=$(RTL_LIST) $(RUN_CHECK) tests/run/xcheck_rtl.sh

# Broken copies must fail: two chains crossed, a flop on the falling clock edge, and a control flop
# without its reset.
check-dft-cases: scan-sim xcheck
	@$(RUN_CHECK) tests/run/check_dft_cases.sh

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

$(ECO)/$(TOP).v $(ECO)/$(TOP).def $(ECO)/spares.rpt: $(ECO)/$(TOP).odb ;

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
	@$(RUN_CHECK) tests/run/check_eco.sh

# GENERATED SIGN-OFF INPUTS
# The supply feed of both layouts and the late change's frozen list come from the base layout. The
# committed copies in signoff/ must equal these, which sign-off checks; update-signoff-inputs copies
# them there after a change of the layout.
SIGNOFF_INPUTS := build/signoff-inputs
# The top's M8 straps of each net stand 25 um apart. Of the phases of the rows that were run, the
# first row 3.125 um from the north end gives the largest drop.
IR_FEED_ARGS := --pitch 25 --start north --first 3.125
.PHONY: signoff-inputs update-signoff-inputs
signoff-inputs: $(SIGNOFF_INPUTS)/ir_feed.toml $(SIGNOFF_INPUTS)/tau-eco.frozen.toml

# The arguments join the inputs through a stamp, so that a new pitch remakes the feed.
$(SIGNOFF_INPUTS)/ir_feed.args: FORCE
	@mkdir -p $(@D)
	@echo '$(IR_FEED_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIGNOFF_INPUTS)/ir_feed.toml: $(FINAL)/$(TOP).odb scripts/ir_feed.py $(SIGNOFF_INPUTS)/ir_feed.args
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/ir_feed.py --def $(FINAL)/$(TOP).def $(IR_FEED_ARGS) --out $@

$(SIGNOFF_INPUTS)/tau-eco.frozen.toml: $(FINAL)/$(TOP).odb scripts/frozen_except.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/frozen_except.py --def $(FINAL)/$(TOP).def --ports 'tau_*' --out $@

update-signoff-inputs: signoff-inputs
	cp $(SIGNOFF_INPUTS)/ir_feed.toml $(SIGNOFF_INPUTS)/tau-eco.frozen.toml signoff/
	cp $(FINAL)/spares.rpt doc/spares.rpt

# POWER BY UNIT AND THE DROP MAP
# Read from the reports of a sign-off run of each configuration: the power of each unit, summed from
# the per-instance report, and a picture of the VDD drop. SIGNOFF_RUNS is the folder that holds the
# runs, one folder per configuration.
SIGNOFF_RUNS ?= build/signoff
power_netlist_tau := $(FINAL)/$(TOP).v
power_netlist_tau-eco := $(ECO)/$(TOP).v
power_netlist_tau-dense := $(FINAL)/$(TOP).v
power_def_tau := $(FINAL)/$(TOP).def
power_def_tau-eco := $(ECO)/$(TOP).def
power_def_tau-dense := $(FINAL)/$(TOP).def
MACRO_LEFS = $(filter %/fakeram7_128x64.lef %/fakeram_256x64.lef,$(KIT_LEFS))
POWER_CONFIGS := tau tau-eco
.PHONY: power-report $(addprefix power-report-,$(POWER_CONFIGS) tau-dense)
power-report: $(addprefix power-report-,$(POWER_CONFIGS))

$(addprefix power-report-,$(POWER_CONFIGS) tau-dense): power-report-%:
	$(PYTHON_EXE) scripts/unit_power.py --netlist $(power_netlist_$*) --instances $(SIGNOFF_RUNS)/$*/power/instances.tsv \
	  --limits signoff/tau.limits.toml --csv $(SIGNOFF_RUNS)/$*/units.csv > $(SIGNOFF_RUNS)/$*/units.txt
	@cat $(SIGNOFF_RUNS)/$*/units.txt
	$(PYTHON_EXE) scripts/ir_map.py --voltage $(SIGNOFF_RUNS)/$*/ir/VDD.voltage.csv --def $(power_def_$*) \
	  $(addprefix --lef ,$(MACRO_LEFS)) --supply 0.7 --feed signoff/ir_feed.toml --net VDD \
	  --out $(SIGNOFF_RUNS)/$*/ir_vdd.png

# The power study: the base layout over the bench's dense events (the overflow run), power and IR
# drop alone. It bounds the workload's figure and is no release bar.
.PHONY: power-study
power-study: final
	signoff run signoff/tau-dense.toml --only power,ir -v --out $(SIGNOFF_RUNS)/tau-dense
	@$(MAKE) --no-print-directory power-report-tau-dense

# HAND-OFF AND SIGN-OFF
# The whole build: routed database, GDS and the hand-off views of both layouts.
.PHONY: all signoff
all: final gds views signoff-inputs eco eco-gds eco-views

# The sign-off command, then the project's own checks of what it does not judge. RELEASE=1 applies
# the release bars, under which nothing may stay open. Every check runs even after a failure, and the
# target fails at the end if any did. Only the line that calls make again names it, so that a dry run
# (make -n) prints the commands and runs none of them: make runs such a line even then, with -n.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release)
SIGNOFF_STATUS := build/signoff/status.txt
.PHONY: own-checks
own-checks: check-targets scan-sim xcheck xcheck-rtl check-eco eco-equiv

# The configurations run one at a time, since two beside the own checks outgrew the memory.
SIGNOFF_CONFIGS := tau tau-eco
signoff: all
	@mkdir -p build/signoff; status=0; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out build/signoff/$$config || status=1; \
	  done; \
	  echo "sign-off $$status" > $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory power-report || { mkdir -p build/signoff; echo "power report 1" >> $(SIGNOFF_STATUS); }
	@$(MAKE) --no-print-directory own-checks || { mkdir -p build/signoff; echo "own checks 1" >> $(SIGNOFF_STATUS); }
	@! grep -q ' 1$$' $(SIGNOFF_STATUS)

# DRY RUN
# make -n signoff must print and run nothing. A copy of the fault that once made it run (a recipe line
# that both runs a command and calls make) must be caught.
.PHONY: check-dry-run
check-dry-run:
	@bash tests/run/check_dry_run.sh
