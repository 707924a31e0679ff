# release 2.2
# Release 2.2 is release 2.1 with spare cells laid into its base. The spare stage takes
# release 2.0's placed database, and release 2.1's tree, route, ECO, final and view stages
# then run on its result in build/upright_2_2 (doc/specification.rst, Spare cells).
UPRIGHT_2_2_BUILD = build/upright_2_2

# Release 2.3 is built the same way from its own placed base (Makefile, release 2.3).
ifneq ($(filter 2.2 2.3,$(UPRIGHT_RELEASE)),)
SPARE_START = $(UPRIGHT_BASE)/place.odb
CTS_START = $(BUILD)/spares.odb
# The tree stage adds each group's flop after the tree (flow/spare_cells.tcl).
INPUTS_cts += flow/spare_cells.tcl
INPUTS_spares = $(SPARE_START) flow/spare_cells.tcl
SPARE_REFERENCE = $(BUILD)/spares.odb

# spare groups: flavour, greatest pitch of the centre's grid in um, groups in each SRAM pin
# channel, and the channel groups' delay cell
SPARE_VT = R
SPARE_PITCH = 18
SPARE_CHANNEL_GROUPS = 5
SPARE_HOLD_CELL = HB4xp67_ASAP7_75t_R

.PHONY: spares
spares: $(BUILD)/spares.odb

$(BUILD)/spares.odb: $(BUILD)/spares.inputs
	SPARE_STEP=cells $(OPENROAD) flow/spare_cells.tcl 2>&1 | tee $(BUILD)/spares.log

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(BUILD)/cts.log
	SPARE_STEP=flops $(OPENROAD) flow/spare_cells.tcl 2>&1 | tee $(BUILD)/spare_flops.log
endif
export SPARE_START SPARE_VT SPARE_PITCH SPARE_CHANNEL_GROUPS SPARE_HOLD_CELL SPARE_REFERENCE SPARE_REACH

# spare cell report
# SPARE_RELEASE selects the release, 2.2 or 2.3. The report reads the newest database of
# its build (SPARE_DB overrides it), so the clock leaves are measured once the tree stage
# has run.
SPARE_RELEASE ?= 2.2
SPARE_BUILD = build/upright_$(subst .,_,$(SPARE_RELEASE))
SPARE_BASE = $(if $(filter 2.3,$(SPARE_RELEASE)),$(UPRIGHT_2_3_BASE),$(UPRIGHT_BUILD))
spare_make = $(MAKE) --no-print-directory FLOORPLAN=upright UPRIGHT_RELEASE=$(SPARE_RELEASE) UPRIGHT_BASE=$(SPARE_BASE) \
    BUILD=$(SPARE_BUILD)
SPARE_DB ?= $(lastword $(wildcard $(addprefix $(SPARE_BUILD)/,spares.odb cts.odb final.odb)))
# greatest distance in um from a register to the centre of its nearest spare group
SPARE_REACH = 25

.PHONY: spare-report spare-picture
spare-report:
	$(spare_make) THREADS=2 CHECK_DB=$(SPARE_DB) SPARE_REPORT=$(SPARE_BUILD)/spare_report.txt SPARE_REACH=$(SPARE_REACH) \
	    run-script SCRIPT=scripts/spare_report.tcl 2>&1 | tee $(SPARE_BUILD)/spare_report.log

# layout picture with the spare groups marked
spare-picture: $(SPARE_BUILD)/final.def spare-report
	$(PYTHON_EXE) scripts/layout_picture.py $< $(SPARE_BUILD)/spare_picture.png \
	    --marks $(SPARE_BUILD)/spare_report_marks.txt

# router access of every spare pin on a routed database of the build
SPARE_ACCESS_DB ?= $(SPARE_BUILD)/final.odb

.PHONY: spare-access
spare-access:
	$(spare_make) CHECK_DB=$(SPARE_ACCESS_DB) run-script SCRIPT=scripts/spare_access.tcl 2>&1 | tee $(SPARE_BUILD)/spare_access.log
