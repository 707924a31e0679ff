SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

BUILD = build/flow
RELEASE_1_0 = build/flow
ECO_BUILD = build/eco
UPRIGHT_2_3_BASE = build/upright_2_3_base
UPRIGHT_2_3_BUILD = build/upright_2_3
export FLOW_BUILD = $(BUILD)
export DESIGN_TOP LANES RTL_FILES TECH_LEF CELL_LEFS SRAM_MASTER SRAM_LEF SRAM_LIB MAKE_TRACKS SET_RC
export SLOW_LIBS FAST_LIBS THREADS CLOCK_PERIOD_PS FLOP_LIB MAP_VTS DONT_USE TIE_HIGH TIE_LOW BUFFER
export FLOORPLAN SCAN_CHAINS LOCKUP_MASTER SCAN_OUT_GATE DIE_WIDTH DIE_HEIGHT ASPECT_RATIO UTILIZATION SITE TAP_MASTER TAP_DISTANCE SRAM_HALO
export SRAM_CHANNEL PLACE_DENSITY GLOBAL_PLACE_SKIP_IO SRAM_READ_BUFFER SLEW_MARGIN SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_TOP_LAYER

YOSYS = yosys
OPENROAD = openroad -no_splash -exit

.PHONY: all synth floorplan pdn global_place place cts route eco final views ci-flow check-floorplan sram-trial clean-flow FORCE
all: place

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
views: $(BUILD)/$(DESIGN_TOP)_slow.lib $(BUILD)/$(DESIGN_TOP)_fast.lib

# stage inputs
FLOW_SDC = constraints/flow.sdc constraints/block.sdc
# Each stage is redone when the hash of its inputs changes, not when their dates do.
INPUTS_synth = $(RTL_FILES) flow/synth.tcl flow/abc.script flow/scan_replace.tcl
INPUTS_floorplan = $(BUILD)/synth.odb $(FLOORPLAN_SCRIPT) flow/corners.tcl $(FLOW_SDC)
INPUTS_pdn = $(BUILD)/floorplan.odb flow/pdn.tcl
INPUTS_global_place = $(BUILD)/pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/corners.tcl $(FLOW_SDC)
INPUTS_place = $(BUILD)/global_place.odb flow/place.tcl flow/sram_access.tcl flow/corners.tcl $(FLOW_SDC)
INPUTS_cts = $(BUILD)/place.odb flow/cts.tcl flow/sram_access.tcl flow/clone.tcl flow/clock_balance.tcl flow/corners.tcl $(FLOW_SDC)
INPUTS_route = $(BUILD)/cts.odb flow/route.tcl flow/sram_access.tcl flow/corners.tcl $(FLOW_SDC)
INPUTS_eco = $(BUILD)/route.odb flow/eco.tcl flow/eco_vt.tcl flow/eco_apply.tcl flow/corners.tcl $(FLOW_SDC)
INPUTS_final = $(BUILD)/eco.odb flow/final.tcl flow/clone.tcl flow/corners.tcl scripts/def_to_gds.py $(FLOW_SDC)
INPUTS_views = $(BUILD)/final.odb flow/views.tcl constraints/func.sdc $(FLOW_SDC)
include flow/upright_2_1.mk
include flow/upright_2_2.mk

# A stage's settings are the variables that its scripts read, so a setting of a later
# stage leaves the earlier ones alone.
EXTRA_SETTINGS_final = KLAYOUT_TECH CELL_GDS TECH_LEF CELL_LEFS SRAM_LEF SRAM_MASTER
EXTRA_SETTINGS_views = SLOW_LIBS FAST_LIBS
stage_settings = $(sort $(patsubst env(%),%,$(shell grep -ho 'env([A-Z_]*)' $(filter %.tcl,$(INPUTS_$(1))))) $(EXTRA_SETTINGS_$(1)))

$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); printf '%s\n' $(foreach name,$(call stage_settings,$*),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,synth floorplan pdn global_place place cts route eco final views,$(eval $(BUILD)/$(stage).inputs: $(filter $(BUILD)/%,$(INPUTS_$(stage)))))

# stages
$(BUILD)/synth.odb: $(BUILD)/synth.inputs
	$(YOSYS) -q -l $(BUILD)/synth.log -c flow/synth.tcl
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(BUILD)/scan_replace.log

SCRIPT_floorplan = $(FLOORPLAN_SCRIPT)
$(BUILD)/%.odb: $(BUILD)/%.inputs
	$(OPENROAD) $(or $(SCRIPT_$*),flow/$*.tcl) 2>&1 | tee $(BUILD)/$*.log

# The ECO's flavour swaps go into the database that the stage wrote before extraction.
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(BUILD)/eco_apply.log

export CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SPAN CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_DELAY_STEP HOLD_SETUP_MARGIN
export CLONE_REGISTERS CLONE_SPAN CLONE_SLACK CLONE_INVERTER
export ECO_REPAIR ECO_VT_SWAP ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_LIMIT ECO_SLEW_MARGIN ROUTE_THREADS ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_HOLD_SETUP_MARGIN HOLD_BUFFER HOLD_BUFFER_DELAY ROUTE_HOLD_LEFTOVER FILL_CELLS RCX_RULES

# final layout
# The GDS takes cells, pins, supply grid and vias from the DEF with the platform's layer
# map, and the signal wires from the database, because KLayout's DEF reader drops part of
# a path that ends in a short segment. The generated .lyt names its LEFs relative to the
# DEF's folder, so it is written beside the DEF.
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(BUILD)/final.lyt \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --reference-dir $(BUILD)
	$(OPENROAD) -python scripts/def_to_gds.py --odb $(BUILD)/final.odb --def $(BUILD)/final.def \
	    --tech $(BUILD)/final.lyt --top $(DESIGN_TOP) --gds $(CELL_GDS) --allow-empty '$(SRAM_MASTER)' \
	    --out $(BUILD)/final.gds 2>&1 | tee $(BUILD)/final_gds.log

# timing views, one corner a session
$(BUILD)/$(DESIGN_TOP)_%.lib: $(BUILD)/views.inputs
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log

# checks
# CI goes through global placement and holds that database to the floorplan and scan targets.
CHECK_STAGE ?= place
check-floorplan: export CHECK_DB = $(BUILD)/$(CHECK_STAGE).odb
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# clock, hold and power audit of a finished build, on the parasitics and the power of the
# sign-off run in SIGNOFF_RUN
AUDIT = $(BUILD)/audit
SIGNOFF_RUN ?= $(error give the folder of a sign-off run of $(BUILD), as SIGNOFF_RUN=build/signoff/NAME)
.PHONY: audit
audit: export CHECK_DB = $(BUILD)/final.odb
audit: $(BUILD)/final.odb
	@mkdir -p $(AUDIT)
	HOLD_SPEF=$(SIGNOFF_RUN)/parasitics/FF.spef AUDIT_REPORT=$(AUDIT)/hold.txt $(OPENROAD) scripts/hold_audit.tcl > $(AUDIT)/hold.log 2>&1
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_SPEF_SLOW=$(SIGNOFF_RUN)/parasitics/SS.spef CLOCK_SPEF_FAST=$(SIGNOFF_RUN)/parasitics/FF.spef \
	    AUDIT_REPORT=$(AUDIT)/clock_$$corner.txt $(OPENROAD) scripts/clock_audit.tcl > $(AUDIT)/clock_$$corner.log 2>&1 || exit 1; done
	AUDIT_REPORT=$(AUDIT)/leakage_ss.txt $(OPENROAD) scripts/leakage_corner.tcl > $(AUDIT)/leakage_ss.log 2>&1
	python3 scripts/power_groups.py $(SIGNOFF_RUN)/power/instances.tsv --macro-mw $(SRAM_MASTER)=4.0 > $(AUDIT)/power.txt
	cat $(AUDIT)/hold.txt $(AUDIT)/clock_slow.txt $(AUDIT)/clock_fast.txt $(AUDIT)/leakage_ss.txt $(AUDIT)/power.txt

# an own script on a build's database with the flow's settings, such as SCRIPT=scripts/stage_timing.tcl
.PHONY: run-script
run-script:
	$(OPENROAD) $(SCRIPT)

ci-flow:
	$(MAKE) check-floorplan CHECK_STAGE=global_place

# turned sram routing trial
TRIAL_ORIENTATION ?= R90
sram-trial: export FLOW_BUILD = $(BUILD)/sram_trial_$(TRIAL_ORIENTATION)
sram-trial: export TRIAL_ORIENTATION := $(TRIAL_ORIENTATION)
sram-trial:
	mkdir -p $(FLOW_BUILD)
	$(OPENROAD) flow/sram_trial.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/pdn.log
	$(OPENROAD) flow/sram_trial_route.tcl 2>&1 | tee $(FLOW_BUILD)/route.log

# upright sram routing trial
# Two upright SRAMs face each other across one pin channel. The router's check runs again on
# a fresh read, and the database is streamed as for the final stage, for sign-off's routing
# and drc checks. Global placement then runs again with ports standing in for the SRAM pins.
TRIAL_UPRIGHT_BUILD = $(UPRIGHT_BUILD)/sram_trial
.PHONY: sram-trial-upright
sram-trial-upright: export FLOW_BUILD = $(TRIAL_UPRIGHT_BUILD)
sram-trial-upright: export TRIAL_ORIENTATION = upright
sram-trial-upright:
	mkdir -p $(FLOW_BUILD)
	$(OPENROAD) flow/sram_trial.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/pdn.log
	$(OPENROAD) flow/sram_trial_route.tcl 2>&1 | tee $(FLOW_BUILD)/route.log
	$(OPENROAD) flow/sram_trial_check.tcl 2>&1 | tee $(FLOW_BUILD)/check.log
	printf '{"top": "sram_trial", "files": ["%s"]}\n' $(FLOW_BUILD)/sram_trial.v > $(FLOW_BUILD)/design.json
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(FLOW_BUILD)/final.lyt \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --reference-dir $(FLOW_BUILD)
	$(OPENROAD) -python scripts/def_to_gds.py --odb $(FLOW_BUILD)/final.odb --def $(FLOW_BUILD)/final.def \
	    --tech $(FLOW_BUILD)/final.lyt --top sram_trial --gds $(CELL_GDS) --allow-empty '$(SRAM_MASTER)' \
	    --out $(FLOW_BUILD)/final.gds 2>&1 | tee $(FLOW_BUILD)/final_gds.log
	for pins in sram real master; do \
	    TRIAL_PINS=$$pins $(OPENROAD) flow/sram_trial_placer.tcl 2>&1 | tee $(FLOW_BUILD)/placer_$$pins.log || exit 1; done

clean-flow:
	rm -rf $(BUILD)

# continuous integration
# Generated tables and vectors must match their generators, the bench must pass with
# coverage and mutants, and the placed design must meet the floorplan and scan targets.
# The bench and the ring unit runs take release 2.3's RTL, the flow release 1.0's.
SIGNOFF = signoff run signoff/ucix.toml
SIGNOFF_2_3 = signoff run signoff/ucix_upright_2_3.toml
SIGNOFF_1_0 = signoff run signoff/ucix_1_0.toml
.PHONY: ci vectors-check signoff-ci signoff-early ring-bench front-bench sram-bench ring-short-reset ring-both-short-reset \
    mutant-bench mutant-bench-bad
ci: vectors-check ring-bench ring-short-reset ring-both-short-reset front-bench sram-bench mutant-bench mutant-bench-bad \
    signoff-ci ci-flow signoff-early

vectors-check:
	python3 model/check_schedule.py
	python3 model/gen_tables.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- rtl/ucix_tables.sv doc/size_table.rst tests/cases

# The ring node and job table alone, with the crossing rules checked at three clock ratios,
# and the short resets of the core alone and of both domains. RING_RTL=rtl runs them on
# release 1.0's RTL, where both short-reset runs fail crossing rule 8, and
# RING_RTL=build/eco/rtl on the RTL of releases 1.1 to 2.2, where the usual run fails rule 5.
RING_RTL ?= $(UPRIGHT_2_3_BASE)/rtl
ring-bench ring-short-reset ring-both-short-reset: $(UPRIGHT_2_3_BASE)/design.json $(ECO_BUILD)/design.json

ring-bench:
	RTL_DIR=$(RING_RTL) sh tb/unit/ring/run.sh build/ring/unit

ring-short-reset:
	RTL_DIR=$(RING_RTL) sh tb/unit/ring/run.sh build/ring/short +short_core_reset

ring-both-short-reset:
	RTL_DIR=$(RING_RTL) sh tb/unit/ring/run.sh build/ring/both_short +both_short_reset

# The front end against its cycle model, and the SRAM bench on our model and the kit's.
front-bench:
	sh tb/unit/front/run.sh build/front

sram-bench:
	sh tb/unit/sram/run.sh build/ring/sram

# Faults in tests/mutants/, each on a copy of the RTL: the top-level bench's run named
# beside it must fail on it with an output beat that differs. mutant-bench-bad gives the
# check three bad inputs, on each of which it must fail.
mutant-bench:
	bash tests/run_mutant.sh tests/mutants/bfly_inner_count.patch rounding

mutant-bench-bad:
	bash tests/mutants/bad_inputs.sh

signoff-ci: $(UPRIGHT_2_3_BASE)/design.json
	$(SIGNOFF_2_3) --only lock,design,bench,coverage,mutants --out build/signoff/ci

signoff-early: $(BUILD)/global_place.odb
	$(SIGNOFF_1_0) --early $(BUILD)/global_place.odb --out build/signoff/early

# own checks
# The scan shift and four-state simulations run the final netlist in Icarus on the
# platform's cell models and our SRAM model. Every check runs, and the target fails at
# the end if any of them did.
CHECKS = build/checks
NETLIST ?= $(BUILD)/final.v
.PHONY: scan-shift four-state vt-share clone-check own-checks own-checks-bad signoff signoff-record

$(BUILD)/final.v: $(BUILD)/final.odb

scan-shift: $(NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift.py --netlist $< 2>&1 | tee $(CHECKS)/scan_shift.log

four-state: $(NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/four_state.py --netlist $< 2>&1 | tee $(CHECKS)/four_state.log

vt-share: export CHECK_DB = $(BUILD)/final.odb
vt-share: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	$(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS)/vt_share.log

clone-check: $(BUILD)/final.odb
	@mkdir -p $(CHECKS)
	python3 scripts/check_clones.py $(BUILD)/clones.rpt --span $(CLONE_SPAN) --slack $(CLONE_SLACK) 2>&1 | tee $(CHECKS)/clones.log

OWN_CHECKS = scan-shift four-state vt-share clone-check
own-checks: $(BUILD)/final.odb
	@failed=; for check in $(OWN_CHECKS) "check-floorplan CHECK_STAGE=final"; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed [$$check]"; done; \
	if [[ -n $$failed ]]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks pass"

own-checks-bad: export OPENROAD := $(OPENROAD)
own-checks-bad: export NETLIST := $(NETLIST)
own-checks-bad: export CHECK_ODB := $(BUILD)/final.odb
own-checks-bad: export CHECK_CLONES := $(BUILD)/clones.rpt
own-checks-bad: $(BUILD)/final.odb
	tests/own_checks/bad_inputs.sh 2>&1 | tee $(CHECKS)/bad_inputs.log

# sign-off
# Release 1.1 is signed off: the whole flow, the ECO, the timing views, the own checks and
# every check of the command. The own checks run beside the command, and each runs
# whatever the other finds, so that one run shows every miss. signoff-1.0 does the same for
# release 1.0's database.
define run_signoff
	@mkdir -p $(2)/checks
	@$(MAKE) --no-print-directory BUILD=$(2) CHECKS=$(2)/checks $(4) own-checks > $(2)/checks/own_checks.log 2>&1 & checks=$$!; \
	signoff run $(1) --out build/signoff/$(3) $(SIGNOFF_ARGS); verdict=$$?; \
	wait $$checks; own=$$?; \
	grep -E '^(scan_shift|four_state|vt_share|check_clones|check_floorplan|own checks)' $(2)/checks/own_checks.log; \
	[[ $$own -eq 0 && $$verdict -eq 0 ]]
endef

.PHONY: signoff-1.0
signoff: eco-final
	$(call run_signoff,signoff/ucix.toml,$(ECO_BUILD),full)

signoff-1.0: final views
	$(call run_signoff,signoff/ucix_1_0.toml,$(RELEASE_1_0),release_1_0)

signoff-record: SIGNOFF_ARGS = --record
signoff-record: signoff

# release 1.1
# Release 1.0 is rebuilt in build/flow from rtl/ and the flow above, which stay as they
# were. The RTL change is a patch in eco/ on a copy of rtl/, and the gate change is the
# edit script beside it, applied to release 1.0's routed database in build/eco.
ECO_STAGE = $(ECO_BUILD)/change
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SCRIPTS = $(sort $(wildcard eco/*.tcl))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_ROUTE_MARGIN = 10
ECO_ROUTE_ROUNDS = 6
INPUTS_eco_rtl = $(RTL_FILES) $(ECO_PATCHES) design.json
INPUTS_eco_synth = $(ECO_BUILD)/design.json flow/synth.tcl flow/abc.script
INPUTS_eco_edit = $(RELEASE_1_0)/final.odb flow/eco_func.tcl flow/eco_route.py flow/corners.tcl $(ECO_SCRIPTS)
EXTRA_SETTINGS_eco_edit = ROUTE_THREADS ECO_ROUTE_MARGIN ECO_ROUTE_ROUNDS

# FLOW_BUILD is left out, because the stages below run in make and in its BUILD=build/eco
# sub-make alike.
$(ECO_STAGE)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_eco_$*); printf '%s\n' $(foreach name,$(filter-out FLOW_BUILD,$(call stage_settings,eco_$*)),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAGE)/synth.inputs: $(ECO_BUILD)/design.json
$(ECO_STAGE)/edit.inputs: $(RELEASE_1_0)/final.odb

.PHONY: eco-rtl eco-synth eco-edit eco-final
eco-rtl: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-edit: $(ECO_BUILD)/route.odb

define patch_rtl
	rm -rf $(@D)/rtl
	cp -r rtl $(@D)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch; done
	sed 's|"rtl/|"$(@D)/rtl/|' design.json > $@
endef

$(ECO_BUILD)/design.json: $(ECO_STAGE)/rtl.inputs
	$(patch_rtl)

# the fixed RTL, synthesized as release 1.0's was, for the equivalence proof
$(ECO_BUILD)/synth/synth.v: $(ECO_STAGE)/synth.inputs
	mkdir -p $(@D)
	FLOW_BUILD=$(@D) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

# The edit runs on release 1.0's final database, and only the nets that it touched are
# routed, in a scratch copy that holds every other wire. The router's checker then compares
# the result with release 1.0 over the same window, and the nets of each new marker are
# routed again, for at most ECO_ROUTE_ROUNDS rounds. The flow's ECO, final and view stages
# then run on the result in build/eco.
$(ECO_BUILD)/route.odb: $(ECO_STAGE)/edit.inputs
	ECO_START=$(RELEASE_1_0)/final.odb ECO_SCRIPTS="$(ECO_SCRIPTS)" FLOW_BUILD=$(ECO_BUILD) \
	    $(OPENROAD) flow/eco_func.tcl 2>&1 | tee $(ECO_BUILD)/eco_func.log
	$(OPENROAD) -python flow/eco_route.py --db $(ECO_BUILD)/eco_placed.odb --nets $(ECO_BUILD)/eco_func_nets.txt \
	    --cells $(ECO_BUILD)/eco_func_cells.txt \
	    --base $(RELEASE_1_0)/final.odb --rounds $(ECO_ROUTE_ROUNDS) \
	    --out $@ --report $(ECO_BUILD)/eco_route.rpt --margin $(ECO_ROUTE_MARGIN) --threads $(ROUTE_THREADS) \
	    2>&1 | tee $(ECO_BUILD)/eco_route.log

eco-final: $(ECO_BUILD)/route.odb $(ECO_BUILD)/synth/synth.v
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) final views

# release 2.0
# The derivative patches rtl/ as release 1.1 does and runs every stage of the flow on it in
# build/upright, with the upright floorplan's settings (flow/upright.mk).
upright = $(MAKE) --no-print-directory FLOORPLAN=upright BUILD=$(UPRIGHT_BUILD)

$(UPRIGHT_BUILD)/change/rtl.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_rtl) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UPRIGHT_BUILD)/design.json: $(UPRIGHT_BUILD)/change/rtl.inputs
	$(patch_rtl)

.PHONY: upright-rtl signoff-upright signoff-upright-record
upright-rtl: $(UPRIGHT_BUILD)/design.json

upright-%: $(UPRIGHT_BUILD)/design.json
	$(upright) $*

signoff-upright: upright-final upright-views
	$(call run_signoff,signoff/ucix_upright.toml,$(UPRIGHT_BUILD),upright,FLOORPLAN=upright)

signoff-upright-record: SIGNOFF_ARGS = --record
signoff-upright-record: signoff-upright

# release 2.1
# The derivative's second release starts from release 2.0's placed database, so the stages
# up to placement run in build/upright and the rest in build/upright_2_1 (flow/upright_2_1.mk).
upright_2_1 = $(MAKE) --no-print-directory FLOORPLAN=upright UPRIGHT_RELEASE=2.1 BUILD=$(UPRIGHT_2_1_BUILD)

.PHONY: signoff-upright-2.1 signoff-upright-2.1-record
upright-2.1-%: $(UPRIGHT_BUILD)/design.json
	$(upright) place
	$(upright_2_1) $*

signoff-upright-2.1: upright-2.1-final upright-2.1-views
	$(call run_signoff,signoff/ucix_upright_2_1.toml,$(UPRIGHT_2_1_BUILD),upright_2_1,FLOORPLAN=upright UPRIGHT_RELEASE=2.1)

signoff-upright-2.1-record: SIGNOFF_ARGS = --record
signoff-upright-2.1-record: signoff-upright-2.1

# release 2.2
# Release 2.1 with spare cells: the spare stage runs on release 2.0's placed database, and
# release 2.1's later stages on its result in build/upright_2_2 (flow/upright_2_2.mk).
upright_2_2 = $(MAKE) --no-print-directory FLOORPLAN=upright UPRIGHT_RELEASE=2.2 BUILD=$(UPRIGHT_2_2_BUILD)

.PHONY: signoff-upright-2.2 signoff-upright-2.2-record
upright-2.2-%: $(UPRIGHT_BUILD)/design.json
	$(upright) place
	$(upright_2_2) $*

signoff-upright-2.2: upright-2.2-final upright-2.2-views
	$(call run_signoff,signoff/ucix_upright_2_2.toml,$(UPRIGHT_2_2_BUILD),upright_2_2,FLOORPLAN=upright UPRIGHT_RELEASE=2.2)

signoff-upright-2.2-record: SIGNOFF_ARGS = --record
signoff-upright-2.2-record: signoff-upright-2.2

# release 2.3
# Release 2.2's flow on new RTL: the ring re-arm patch in eco/release_2_3
# goes onto release 1.1's RTL copy, and every stage runs afresh, up to
# placement in build/upright_2_3_base and from the spare stage on in build/upright_2_3.
RELEASE_2_3_PATCHES = $(sort $(wildcard eco/release_2_3/*.patch))
upright_2_3_base = $(MAKE) --no-print-directory FLOORPLAN=upright UPRIGHT_BASE=$(UPRIGHT_2_3_BASE) BUILD=$(UPRIGHT_2_3_BASE)
upright_2_3 = $(MAKE) --no-print-directory FLOORPLAN=upright UPRIGHT_RELEASE=2.3 UPRIGHT_BASE=$(UPRIGHT_2_3_BASE) \
    BUILD=$(UPRIGHT_2_3_BUILD)

$(UPRIGHT_2_3_BASE)/change/rtl.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_rtl) $(RELEASE_2_3_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UPRIGHT_2_3_BASE)/design.json: $(UPRIGHT_2_3_BASE)/change/rtl.inputs
	$(patch_rtl)
	for patch in $(RELEASE_2_3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch; done

.PHONY: upright-2.3-rtl signoff-upright-2.3 signoff-upright-2.3-record
upright-2.3-rtl: $(UPRIGHT_2_3_BASE)/design.json

upright-2.3-%: $(UPRIGHT_2_3_BASE)/design.json
	$(upright_2_3_base) place
	$(upright_2_3) $*

signoff-upright-2.3: upright-2.3-final upright-2.3-views
	$(call run_signoff,signoff/ucix_upright_2_3.toml,$(UPRIGHT_2_3_BUILD),upright_2_3,FLOORPLAN=upright UPRIGHT_RELEASE=2.3 UPRIGHT_BASE=$(UPRIGHT_2_3_BASE))

signoff-upright-2.3-record: SIGNOFF_ARGS = --record
signoff-upright-2.3-record: signoff-upright-2.3

include flow/metal.mk
include flow/handoff.mk
