# hand-off views
# FINAL_BUILD is the folder of the final database and HANDOFF_RUN names the run that built
# it, as numbered in the run records.
FINAL_BUILD ?= $(BUILD)
HANDOFF ?= build/handoff
HANDOFF_RUN ?= $(error give the number of the run that built $(FINAL_BUILD)/final.odb, as HANDOFF_RUN=N)
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF)/logs
PYTHON_EXE ?= python3
handoff_env = FINAL_BUILD=$(FINAL_BUILD) HANDOFF=$(HANDOFF)

HANDOFF_FILES = $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .v _physical.v .spef _slow.lib _fast.lib \
    $(HANDOFF_MODES:%=_%.sdc) _clocks.txt)

.PHONY: handoff clock-report pin-map picture
handoff: $(HANDOFF)/MANIFEST

# The layout files come with the database.
$(FINAL_BUILD)/final.def $(FINAL_BUILD)/final.gds $(FINAL_BUILD)/final.spef: $(FINAL_BUILD)/final.odb ;

$(HANDOFF_LOGS):
	mkdir -p $@

$(HANDOFF)/$(DESIGN_TOP).gds: $(FINAL_BUILD)/final.gds | $(HANDOFF_LOGS)
	cp $< $@

$(HANDOFF)/$(DESIGN_TOP).spef: $(FINAL_BUILD)/final.spef | $(HANDOFF_LOGS)
	cp $< $@

# timing views, written by the views target, one corner a session without port drivers
$(HANDOFF)/$(DESIGN_TOP)_%.lib: $(FINAL_BUILD)/$(DESIGN_TOP)_%.lib | $(HANDOFF_LOGS)
	grep -q 'cell *( *"\?$(DESIGN_TOP)"\? *)' $<
	cp $< $@

# abstract and netlists
$(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v $(HANDOFF)/$(DESIGN_TOP)_physical.v &: \
    $(FINAL_BUILD)/final.odb flow/handoff.tcl | $(HANDOFF_LOGS)
	$(handoff_env) $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff.log

# constraints of each mode
# Each mode's constraints are written with sign-off's procedures evaluated on the database,
# then read back in a session without them, where they must give the same constraints.
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(FINAL_BUILD)/final.odb $(FINAL_BUILD)/final.spef constraints/%.sdc \
    constraints/block.sdc flow/corners.tcl flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl | $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$*.log
	$(handoff_env) HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_check_$*.log

# clock insertion delay and skew, one corner a session
$(HANDOFF)/$(DESIGN_TOP)_clocks.txt: $(FINAL_BUILD)/final.odb $(FINAL_BUILD)/final.spef scripts/clock_report.tcl \
    constraints/func.sdc constraints/block.sdc | $(HANDOFF_LOGS)
	rm -f $@
	for corner in slow fast; do \
	    FLOW_BUILD=$(FINAL_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$@ $(OPENROAD) scripts/clock_report.tcl \
	        2>&1 | tee $(HANDOFF_LOGS)/clocks_$$corner.log || exit 1; \
	done

clock-report: $(HANDOFF)/$(DESIGN_TOP)_clocks.txt
	cat $<

# manifest
# The commit is marked dirty when the checkout differs from it, untracked files included. The
# database is named by its path in the checkout, so FINAL_BUILD must be relative.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	$(if $(filter /%,$(FINAL_BUILD)),$(error FINAL_BUILD $(FINAL_BUILD) is not a path in the checkout))
	{ echo "design $(DESIGN_TOP)"; \
	  echo "run $(HANDOFF_RUN)"; \
	  echo "commit $$(git rev-parse HEAD)$$([[ -z $$(git status --porcelain) ]] || echo ' dirty')"; \
	  echo "database $(FINAL_BUILD)/final.odb $$(sha256sum < $(FINAL_BUILD)/final.odb | cut -d' ' -f1)"; \
	  echo "written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $(notdir $^); } > $@.new
	mv $@.new $@
	cat $@

# pin map of the integration notes
pin-map: $(FINAL_BUILD)/final.odb
	FLOW_BUILD=$(FINAL_BUILD) $(OPENROAD) scripts/pin_map.tcl

# layout picture of the README
PICTURE ?= runs/layout.png
picture: $(FINAL_BUILD)/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(PICTURE)
