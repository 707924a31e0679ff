# metal-only change
# A metal-only change is a release of its own on release 2.2's routed database
# (doc/specification.rst, Metal-only changes). Its edit scripts lie in eco/metal_NAME/ and
# it is built in build/metal_NAME. make first builds release 2.2 and compares its final
# database with the hash of release 2.2's hand-off manifest. The edit connects spare cells by
# flow/eco_func.tcl with the helpers of flow/metal_spares.tcl, flow/eco_route.py routes the
# nets whose pins changed with every other wire held, and the flow's ECO stage, with its
# repair and flavour swaps off, and its final and view stages follow. No cell is added,
# moved or resized. METAL_CHANGE = trial rewires one register's data input through two spare
# inverters, which keeps the function: it runs these steps on release 2.2 and is no release.
METAL_CHANGE = trial
METAL_BUILD = build/metal_$(METAL_CHANGE)
METAL_BASE = $(UPRIGHT_2_2_BUILD)/final.odb
# release 2.2's final database, as its hand-off manifest gives it (run 19)
METAL_BASE_SHA256 = bbf1ddb7ab54a7f671067bf6a42701bbbf85e8cd5dfa971e53e33f81fed5fa7d
METAL_SCRIPTS = flow/metal_spares.tcl $(sort $(wildcard eco/metal_$(METAL_CHANGE)/*.tcl))
INPUTS_metal_edit = $(METAL_BASE) flow/eco_func.tcl flow/eco_route.py flow/corners.tcl $(METAL_SCRIPTS)
EXTRA_SETTINGS_metal_edit = ROUTE_THREADS ECO_ROUTE_MARGIN ECO_ROUTE_ROUNDS

# The change's router and ECO stage run with 8 threads, beside other work.
METAL_THREADS = 8

# Every make of the change's build, the own checks' too, takes the same settings, so that
# the stage hashes stay as they are.
METAL_SETTINGS = FLOORPLAN=upright UPRIGHT_RELEASE=2.2 ROUTE_THREADS=$(METAL_THREADS) ECO_REPAIR=0 ECO_VT_SWAP=0 \
    SPARE_REFERENCE=$(UPRIGHT_2_2_BUILD)/spares.odb SPARE_USED=$(METAL_BUILD)/metal_spares.txt
metal = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) $(METAL_SETTINGS)

.PHONY: metal-base signoff-metal
metal-base: upright-2.2-final
	@sum=$$(sha256sum $(METAL_BASE) | cut -d' ' -f1); \
	if [[ $$sum != $(METAL_BASE_SHA256) ]]; then \
	    echo "metal: $(METAL_BASE) is $$sum, not release 2.2's $(METAL_BASE_SHA256)"; exit 1; fi; \
	echo "metal: $(METAL_BASE) has release 2.2's hash"

# metal-route, metal-final, metal-views, ...: a stage of the change
metal-%: metal-base
	$(metal) $*

$(METAL_BUILD)/change/edit.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_metal_edit); printf '%s\n' $(foreach name,$(call stage_settings,metal_edit),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base is checked here too, for a stage run without metal-base.
$(METAL_BUILD)/route.odb: $(METAL_BUILD)/change/edit.inputs
	@sum=$$(sha256sum $(METAL_BASE) | cut -d' ' -f1); \
	if [[ $$sum != $(METAL_BASE_SHA256) ]]; then echo "metal: $(METAL_BASE) is not release 2.2's database"; exit 1; fi
	ECO_START=$(METAL_BASE) ECO_SCRIPTS="$(METAL_SCRIPTS)" FLOW_BUILD=$(METAL_BUILD) \
	    $(OPENROAD) flow/eco_func.tcl 2>&1 | tee $(METAL_BUILD)/eco_func.log
	$(OPENROAD) -python flow/eco_route.py --db $(METAL_BUILD)/eco_placed.odb --nets $(METAL_BUILD)/eco_func_nets.txt \
	    --cells $(METAL_BUILD)/metal_spares.txt --base $(METAL_BASE) --rounds $(ECO_ROUTE_ROUNDS) \
	    --out $@ --report $(METAL_BUILD)/eco_route.rpt --margin $(ECO_ROUTE_MARGIN) --threads $(ROUTE_THREADS) \
	    2>&1 | tee $(METAL_BUILD)/eco_route.log

.PHONY: signoff-metal-record
signoff-metal-record: SIGNOFF_ARGS = --record
signoff-metal-record: signoff-metal

signoff-metal: metal-final metal-views
	$(call run_signoff,signoff/ucix_metal_$(METAL_CHANGE).toml,$(METAL_BUILD),metal_$(METAL_CHANGE),$(METAL_SETTINGS))
export SPARE_USED

# DRC windows
# Sign-off's deck runs on a sample of windows. Each further draw runs the deck alone with
# another seed, and scripts/drc_windows.py lists the windows that the change's wires touch
# and fails while a draw has taken none of them (doc/specification.rst, Metal-only changes).
METAL_SEEDS =
# cores of one further draw, so that several run side by side
SEED_CORES = 3
METAL_DRAWS = build/signoff/metal_$(METAL_CHANGE) $(foreach seed,$(METAL_SEEDS),build/signoff/metal_$(METAL_CHANGE)_drc_$(seed))

.PHONY: metal-drc-seed metal-drc-windows metal-checks-bad
metal-drc-seed:
	signoff run signoff/ucix_metal_$(METAL_CHANGE).toml --only drc --seed $(SEED) -j $(SEED_CORES) --out build/signoff/metal_$(METAL_CHANGE)_drc_$(SEED)

metal-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --base $(UPRIGHT_2_2_BUILD)/final.gds --change $(METAL_BUILD)/final.gds \
	    --top $(DESIGN_TOP) --draws $(METAL_DRAWS) 2>&1 | tee $(METAL_BUILD)/drc_windows.txt

# the change's own checks, each on a bad input
# The floorplan check reads the release's settings, so its cases run in a make with the
# change's settings; the base's case runs make itself and stays out of it.
METAL_BAD = METAL_BUILD=$(METAL_BUILD) BASE_BUILD=$(UPRIGHT_2_2_BUILD) METAL_DRAW=build/signoff/metal_$(METAL_CHANGE) \
    OPENROAD="$(OPENROAD)" tests/own_checks/metal_bad.sh
metal-checks-bad:
	@mkdir -p $(METAL_BUILD)
	$(METAL_BAD) base spare drc 2>&1 | tee $(METAL_BUILD)/metal_checks_bad.log
	$(metal) metal-bad-floorplan 2>&1 | tee -a $(METAL_BUILD)/metal_checks_bad.log

.PHONY: metal-bad-floorplan
metal-bad-floorplan:
	$(METAL_BAD) floorplan
