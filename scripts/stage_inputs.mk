# Prints what each stage's hash covers, the source files with their SHA-256 and the settings,
# leaving out the databases of earlier stages. Read after the Makefile, also at an older commit:
#   make -f Makefile -f scripts/stage_inputs.mk stage-inputs [FLOORPLAN=upright BUILD=...]
STAGES = synth floorplan pdn global_place place cts route eco final views
ECO_STAGES = eco_rtl eco_synth eco_edit

.PHONY: stage-inputs
stage-inputs:
	@$(foreach stage,$(STAGES),echo "stage $(stage)"; sha256sum $(filter-out build/%,$(INPUTS_$(stage))) || exit 1; \
	    printf '  %s\n' $(foreach name,$(call stage_settings,$(stage)),'$(name)=$($(name))');)
	@$(foreach stage,$(ECO_STAGES),echo "stage $(stage)"; sha256sum $(filter-out build/%,$(INPUTS_$(stage))) || exit 1; \
	    printf '  %s\n' $(foreach name,$(filter-out FLOW_BUILD,$(call stage_settings,$(stage))),'$(name)=$($(name))');)
