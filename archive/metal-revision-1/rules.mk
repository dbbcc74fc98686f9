# The make rules of metal revision 1: the lines of the top Makefile at commit ab0e429 that build,
# judge and sign off the revision, unchanged, each part under the line numbers it had there. They
# run only in a checkout of that commit, where the files beside this one stand at the same paths
# under the project's root. Nothing includes this file.

# ---- Makefile at ab0e429, lines 387-548
# METAL REVISION 1
# A change of function in the metal layers alone, on the spare cells of both routed revisions. The
# patched RTL is copied and synthesised for equivalence and the bench. The same stages run on each
# parent: the gate change on the spares, routing of the changed nets with every other net held, and
# the revision's DEF with those nets' wiring taken in.
include eco/metal/metal.mk
METAL := build/metal
METAL_RTL_LIST := $(METAL)/src/rtl/files.f
METAL_REVISIONS := base eco
metal_parent_base := $(FINAL)
metal_parent_eco := $(ECO)
metal_sdc_base := constraints/func.sdc
metal_sdc_eco := eco/func.sdc
.PHONY: metal metal-synth $(foreach rev,$(METAL_REVISIONS),metal-$(rev))

metal-synth: $(METAL)/synth/$(TOP).v

# The patched sources are listed in a file made by metal-src, so their checksums join the stamp here.
$(METAL)/synth/inputs.sha: tools/synth.tcl flow/settings.tcl $(FUNC_SDC) $(METAL_RTL_LIST) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $$(grep -v '^\s*\(#\|$$\)' $(METAL_RTL_LIST)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL)/synth/$(TOP).v: RTL_LIST = $(METAL_RTL_LIST)
$(METAL)/synth/$(TOP).v: $(METAL)/synth/inputs.sha
	@echo "== metal synth"
	@$(call synthesize,$(METAL)/synth) > $(METAL)/synth/synth.log 2>&1 || { tail -20 $(METAL)/synth/synth.log; exit 1; }

# $(1) revision, $(2) parent folder, $(3) functional constraints
define metal_stages
$(METAL)/$(1)/edit.sha: flow/metal.tcl flow/metal_settings.tcl $(FLOW_COMMON) $(2)/$(TOP).odb $(2)/spares.rpt FORCE
	$$(update_stamp)

$(METAL)/$(1)/edit.def: $(METAL)/$(1)/edit.sha
	@echo "== metal $(1): gate change"
	@METAL_PARENT=$(2) METAL_DIR=$(METAL)/$(1) $$(call place_and_route,flow/metal.tcl) > $(METAL)/$(1)/edit.log 2>&1 \
	  || { tail -20 $(METAL)/$(1)/edit.log; exit 1; }
	@grep '^metal:' $(METAL)/$(1)/edit.log

$(METAL)/$(1)/changed_nets.txt $(METAL)/$(1)/spares_used.txt: $(METAL)/$(1)/edit.def ;

$(METAL)/$(1)/route.sha: flow/metal_route.tcl flow/metal_settings.tcl $(FLOW_COMMON) $(METAL)/$(1)/edit.def $(METAL)/$(1)/changed_nets.txt FORCE
	$$(update_stamp)

$(METAL)/$(1)/route.def: $(METAL)/$(1)/route.sha
	@echo "== metal $(1): route the changed nets"
	@METAL_DIR=$(METAL)/$(1) $$(call place_and_route,flow/metal_route.tcl) > $(METAL)/$(1)/route.log 2>&1 \
	  || { tail -20 $(METAL)/$(1)/route.log; exit 1; }
	@grep '^metal route:' $(METAL)/$(1)/route.log

$(METAL)/$(1)/splice.sha: scripts/splice_nets.py $(METAL)/$(1)/edit.def $(METAL)/$(1)/route.def FORCE
	$$(update_stamp)

$(METAL)/$(1)/$(TOP).def: $(METAL)/$(1)/splice.sha
	$(PYTHON_EXE) scripts/splice_nets.py --base $(METAL)/$(1)/edit.def --routed $(METAL)/$(1)/route.def \
	  --nets $(METAL)/$(1)/changed_nets.txt --out $$@

$(METAL)/$(1)/final.sha: flow/metal_final.tcl flow/metal_settings.tcl $(FLOW_COMMON) $(3) constraints/reference.tcl $(METAL)/$(1)/$(TOP).def \
  $(METAL)/$(1)/spares_used.txt FORCE
	$$(update_stamp)

$(METAL)/$(1)/$(TOP).odb: $(METAL)/$(1)/final.sha
	@echo "== metal $(1): checks, netlists and parasitics"
	@METAL_DIR=$(METAL)/$(1) METAL_SDC=$(3) $$(call place_and_route,flow/metal_final.tcl) > $(METAL)/$(1)/final.log 2>&1 \
	  || { tail -20 $(METAL)/$(1)/final.log; exit 1; }
	@cat $(METAL)/$(1)/route.txt $(METAL)/$(1)/summary.rpt

$(METAL)/$(1)/$(TOP).v $(METAL)/$(1)/spares.rpt: $(METAL)/$(1)/$(TOP).odb ;

$(METAL)/$(1)/$(TOP).gds: $(METAL)/$(1)/$(TOP).odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def $(METAL)/$(1)/$(TOP).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$(KIT_LEFS)) $$(addprefix --gds ,$(KIT_GDS)) --empty 'fakeram.*' --out $$@ \
	  > $(METAL)/$(1)/gds.log 2>&1 || { cat $(METAL)/$(1)/gds.log; exit 1; }
	@tail -1 $(METAL)/$(1)/gds.log

$(METAL)/$(1)/views/$(TOP)_%.lib: $(METAL)/$(1)/$(TOP).odb flow/write_views.tcl $(3) constraints/reference.tcl
	@mkdir -p $(METAL)/$(1)/views
	VIEW_SOURCE=$(METAL)/$(1) VIEW_SDC=$(3) VIEW_CORNER=$$* VIEW_DIR=$(METAL)/$(1)/views \
	  $$(call place_and_route,flow/write_views.tcl) > $(METAL)/$(1)/views/$(TOP)_$$*.log 2>&1

$(METAL)/$(1)/views/$(TOP).lef: $(METAL)/$(1)/$(TOP).odb flow/write_abstract.tcl
	@mkdir -p $(METAL)/$(1)/views
	VIEW_SOURCE=$(METAL)/$(1) VIEW_DIR=$(METAL)/$(1)/views $$(call place_and_route,flow/write_abstract.tcl) \
	  > $(METAL)/$(1)/views/$(TOP)_lef.log 2>&1

$(METAL)/$(1)/views/$(TOP)_func.sdc: $(METAL)/$(1)/$(TOP).odb flow/write_mode_sdc.tcl $(3) constraints/reference.tcl
	@mkdir -p $(METAL)/$(1)/views
	VIEW_SOURCE=$(METAL)/$(1) VIEW_SDC=$(3) VIEW_MODE=func VIEW_DIR=$(METAL)/$(1)/views \
	  $$(call place_and_route,flow/write_mode_sdc.tcl) > $(METAL)/$(1)/views/$(TOP)_func_sdc.log 2>&1

$(METAL)/$(1)/views/$(TOP)_%.sdc: $(METAL)/$(1)/$(TOP).odb flow/write_mode_sdc.tcl constraints/%.sdc constraints/reference.tcl
	@mkdir -p $(METAL)/$(1)/views
	VIEW_SOURCE=$(METAL)/$(1) VIEW_MODE=$$* VIEW_DIR=$(METAL)/$(1)/views \
	  $$(call place_and_route,flow/write_mode_sdc.tcl) > $(METAL)/$(1)/views/$(TOP)_$$*_sdc.log 2>&1

metal-$(1): $(METAL)/$(1)/$(TOP).odb $(METAL)/$(1)/$(TOP).gds \
  $(foreach corner,SS TT FF,$(METAL)/$(1)/views/$(TOP)_$(corner).lib) $(METAL)/$(1)/views/$(TOP).lef \
  $(foreach mode,$(MODES),$(METAL)/$(1)/views/$(TOP)_$(mode).sdc)
endef
$(foreach rev,$(METAL_REVISIONS),$(eval $(call metal_stages,$(rev),$(metal_parent_$(rev)),$(metal_sdc_$(rev)))))

metal: metal-synth $(foreach rev,$(METAL_REVISIONS),metal-$(rev))

# A close-up of the base revision's patch sites with the rerouted nets alone, copied to doc/ by hand.
METAL_PICTURE_AREA := 128 30 183 100
.PHONY: metal-picture
metal-picture: $(METAL)/base/$(TOP).odb flow/picture_metal.tcl
	PICTURE_DEF=$(METAL)/base/$(TOP).def PICTURE_NETS=$(METAL)/base/changed_nets.txt \
	  PICTURE_AREA="$(METAL_PICTURE_AREA)" PICTURE=$(METAL)/base/patch.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture_metal.tcl > $(METAL)/base/picture.log 2>&1

# OWN CHECKS OF THE METAL REVISIONS
# Each revision's own netlist is proved equal to the patched RTL, through the patched RTL's synthesis.
# Against the released RTL it must be found not equivalent, and the cells that differ from its parent
# may reach the changed registers alone. Its twelve chains are shifted, and it is run from unknown state
# through both resets with the patched four-state bench, which expects the new ID. The floorplan check
# knows the spares that each revision uses.
metal_run_check = TOP=$(TOP) BUILD=$(METAL) FINAL=$(METAL)/$(1) CHECK_DIR=$(METAL)/check DFT=$(DFT) \
  DFT_OUT=$(METAL)/$(1)/dft ECO=$(ECO) METAL=$(METAL) PARENT_BASE=$(FINAL) PARENT_ECO=$(ECO) XCHECK_TB=$(METAL_SRC)/tb/xcheck_tb.sv \
  SIM_MACROS='$(SIM_MACROS)' PLACE_AND_ROUTE='$(call place_and_route,)' \
  SIMULATE_NETLIST='$(call simulate_netlist,"$$1","$$2","$$3",$$4)' bash
.PHONY: metal-checks check-metal $(foreach rev,$(METAL_REVISIONS),metal-equiv-$(rev) metal-scan-sim-$(rev) metal-xcheck-$(rev))

check-metal: $(foreach rev,$(METAL_REVISIONS),$(METAL)/$(rev)/$(TOP).odb)
	@$(call metal_run_check,base) tests/run/check_metal.sh

# $(1) revision, $(2) its parent's folder
define metal_checks
metal-scan-sim-$(1): $(METAL)/$(1)/$(TOP).odb $(DFT)/cells/cells.f scripts/scan_chains.tcl scripts/netlist.tcl tb/scan_shift_tb.sv
	@$$(call metal_run_check,$(1)) tests/run/scan_sim.sh

metal-xcheck-$(1): $(METAL)/synth/$(TOP).v $(METAL)/$(1)/$(TOP).odb $(DFT)/cells/cells.f $(METAL_SRC)/rtl/files.f
	@$$(call metal_run_check,$(1)) tests/run/xcheck.sh

metal-equiv-$(1): $(METAL)/$(1)/netlist/verdict.txt

$(METAL)/$(1)/netlist/verdict.txt: $(METAL)/$(1)/$(TOP).odb $(METAL)/synth/verdict.txt flow/write_netlist.tcl \
  scripts/equiv_differences.py scripts/metal_cones.py
	@mkdir -p $(METAL)/$(1)/netlist
	@NETLIST_STAGE=../metal/$(1) NETLIST_DIR=$(METAL)/$(1)/netlist NETLIST_REGISTER_MAP=$(METAL)/$(1)/register_map.txt \
	  $$(call place_and_route,flow/write_netlist.tcl) > $(METAL)/$(1)/netlist/netlist.log 2>&1
	@echo "== metal $(1) against the patched RTL's synthesis"
	$$(call prove_netlists,$(abspath $(METAL))/$(1)/equiv,$(METAL)/synth/$(TOP).v,$(METAL)/$(1)/netlist/$(TOP).v,$$(LIBERTY_FILES))
	@{ cat $(METAL)/synth/verdict.txt; grep -h Verdict $(abspath $(METAL))/$(1)/equiv/run.out; } > $$@.new
	@echo "== metal $(1) against the released RTL, which must fail"
	-$$(call prove_equivalence,$(abspath $(METAL))/$(1)/equiv_released,$(METAL)/$(1)/netlist/$(TOP)_no_scan_out.v,$(BUILD)/synth/stages,$$(LIBERTY_FILES),rtl/files.f)
	$(PYTHON_EXE) scripts/equiv_differences.py --report $(abspath $(METAL))/$(1)/equiv_released/report.json >> $$@.new
	$(PYTHON_EXE) scripts/metal_cones.py --parent $(2)/$(TOP).v --revision $(METAL)/$(1)/$(TOP).v \
	  --register u_rx.framing_error --register u_rx.stray_q --register 'u_config.read_data_q[8]' \
	  --map $(METAL)/$(1)/register_map.txt >> $$@.new
	@mv $$@.new $$@
	@cat $$@
endef
# The patched RTL is proved equal to its own synthesis once. Each revision's netlist is then proved
# equal to that synthesis, cell by cell, with the used spare flop under its register's name.
$(METAL)/synth/verdict.txt: $(METAL)/synth/$(TOP).v
	$(call prove_equivalence,$(abspath $(METAL))/synth/equiv,$(METAL)/synth/$(TOP).v,$(METAL)/synth/stages,$(LIBERTY_FILES),$(METAL_RTL_LIST),keep)
	@grep -h Verdict $(abspath $(METAL))/synth/equiv/run.out > $@

$(foreach rev,$(METAL_REVISIONS),$(eval $(call metal_checks,$(rev),$(metal_parent_$(rev)))))

metal-checks: check-metal $(foreach rev,$(METAL_REVISIONS),metal-equiv-$(rev) metal-scan-sim-$(rev) metal-xcheck-$(rev))

# ---- Makefile at ab0e429, lines 558-560
.PHONY: signoff-inputs update-signoff-inputs
signoff-inputs: $(SIGNOFF_INPUTS)/ir_feed.toml $(SIGNOFF_INPUTS)/tau-eco.frozen.toml \
  $(SIGNOFF_INPUTS)/tau.base-layers.txt $(SIGNOFF_INPUTS)/tau-eco.base-layers.txt

# ---- Makefile at ab0e429, lines 576-584
# The manifests of the base layers are written from each revision 0 layout, as rebuilt. Their
# committed copies were written from the layouts released in 1.1 and are not updated from a rebuild.
$(SIGNOFF_INPUTS)/tau.base-layers.txt: $(FINAL)/$(TOP).odb scripts/base_manifest.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/base_manifest.py --def $(FINAL)/$(TOP).def --label "the base layout" --out $@

$(SIGNOFF_INPUTS)/tau-eco.base-layers.txt: $(ECO)/$(TOP).odb scripts/base_manifest.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/base_manifest.py --def $(ECO)/$(TOP).def --label "the late change layout" --out $@

# ---- Makefile at ab0e429, lines 590-609
# The metal revisions' frozen tables list every layer that the change leaves alone, from the changed
# nets' wiring in the parent and in the revision.
TECH_LEF = $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)
.PHONY: metal-signoff-inputs update-metal-signoff-inputs
metal-signoff-inputs: $(SIGNOFF_INPUTS)/tau-metal.frozen.toml $(SIGNOFF_INPUTS)/tau-eco-metal.frozen.toml

$(SIGNOFF_INPUTS)/tau-metal.frozen.toml: $(METAL)/base/$(TOP).def $(FINAL)/$(TOP).odb scripts/metal_frozen.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/metal_frozen.py --tech-lef $(TECH_LEF) --start $(FINAL)/$(TOP).def --def $(METAL)/base/$(TOP).def \
	  --nets $(METAL)/base/changed_nets.txt --label "the base layout and its metal revision 1" --out $@

$(SIGNOFF_INPUTS)/tau-eco-metal.frozen.toml: $(METAL)/eco/$(TOP).def $(ECO)/$(TOP).odb scripts/metal_frozen.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/metal_frozen.py --tech-lef $(TECH_LEF) --start $(ECO)/$(TOP).def --def $(METAL)/eco/$(TOP).def \
	  --nets $(METAL)/eco/changed_nets.txt --label "the late change layout and its metal revision 1" --out $@

update-metal-signoff-inputs: metal-signoff-inputs
	cp $(SIGNOFF_INPUTS)/tau-metal.frozen.toml $(SIGNOFF_INPUTS)/tau-eco-metal.frozen.toml signoff/
	cp $(METAL)/base/spares.rpt doc/spares-metal.rpt
	cp $(METAL)/eco/spares.rpt doc/spares-eco-metal.rpt

# ---- Makefile at ab0e429, lines 618-619, 623-624 and 627
power_netlist_tau-metal := $(METAL)/base/$(TOP).v
power_netlist_tau-eco-metal := $(METAL)/eco/$(TOP).v
power_def_tau-metal := $(METAL)/base/$(TOP).def
power_def_tau-eco-metal := $(METAL)/eco/$(TOP).def
POWER_CONFIGS := tau tau-eco tau-metal tau-eco-metal

# ---- Makefile at ab0e429, lines 646-650
# HAND-OFF AND SIGN-OFF
# The whole build: routed database, GDS and the hand-off views of both revisions, and of metal revision 1
# of each.
.PHONY: all signoff
all: final gds views signoff-inputs eco eco-gds eco-views metal metal-signoff-inputs

# ---- Makefile at ab0e429, lines 658-662
.PHONY: own-checks
own-checks: check-targets scan-sim xcheck check-eco eco-equiv metal-checks

# The four configurations run one at a time, since two beside the own checks outgrew the memory.
SIGNOFF_CONFIGS := tau tau-eco tau-metal tau-eco-metal
