# release 2.0
# The upright-SRAM derivative builds release 1.1's RTL afresh in build/upright, in an outline
# of the same area whose height holds the SRAMs upright (doc/specification.rst, Floorplan).
UPRIGHT_BUILD = build/upright
# build that holds a release's RTL copy and placed base, release 2.0's unless set
UPRIGHT_BASE ?= $(UPRIGHT_BUILD)

ifeq ($(FLOORPLAN),upright)
RTL_FILES := $(patsubst rtl/%,$(UPRIGHT_BASE)/rtl/%,$(RTL_FILES))
FLOORPLAN_SCRIPT = flow/floorplan_upright.tcl

# floorplan
DIE_WIDTH = 379.0
DIE_HEIGHT = 173.61
ASPECT_RATIO = 2.183
SRAM_CHANNEL = 10.8

# placement
GLOBAL_PLACE_SKIP_IO = 0

# hold margins, in ps
# Release 1.1 kept +0.5 ps of hold at FF from a repair margin of 15 ps, so 14.5 ps were lost
# between the placement estimate and extraction. The margin takes that loss and 10 ps more.
# What the route stage's repair leaves is chained at the endpoint pins to the same margin.
CTS_HOLD_MARGIN = 25
ROUTE_HOLD_MARGIN = 25
ROUTE_HOLD_LEFTOVER = 25
endif
