# design
DESIGN_TOP = ucix
LANES ?= 2
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/ucix_tables.sv $(filter-out rtl/ucix_tables.sv,$(sort $(wildcard rtl/*.sv))))

# platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_MASTER = fakeram7_2048x39
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_LIB = $(LIB_DIR)/$(SRAM_MASTER).lib
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC = $(PLATFORM_DIR)/setRC.tcl

# corners: SS 0.63 V 100 C for setup and mapping, FF 0.77 V 0 C for hold
corner_libs = $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIB)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
THREADS = 4

# synthesis
CLOCK_PERIOD_PS = 889
FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MAP_VTS = LVT RVT SLVT
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* ICG* DLL* DHL*
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L
BUFFER = BUFx2_ASAP7_75t_L A Y

# scan
SCAN_CHAINS = 8
LOCKUP_MASTER = DLLx1_ASAP7_75t_L
SCAN_OUT_GATE = AND2x2_ASAP7_75t_R

# floorplan
# The outline is the specification's, derived at 53% utilization from the frozen netlist.
# FLOORPLAN=upright selects release 2.0's floorplan (flow/upright.mk).
FLOORPLAN ?= release
FLOORPLAN_SCRIPT = flow/floorplan.tcl
DIE_WIDTH = 513.0
DIE_HEIGHT = 128.25
ASPECT_RATIO = 4
UTILIZATION = 0.53
SITE = asap7sc7p5t
TAP_MASTER = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
SRAM_HALO = 2.16

# placement
PLACE_DENSITY = 0.55
# Release 1.0's global placement leaves the ports out, which cost the output registers their
# pull to the m_axis pins (runs/floorplan_pull.rst).
GLOBAL_PLACE_SKIP_IO = 1
SRAM_READ_BUFFER = BUFx4_ASAP7_75t_R
# percent of the slew limit kept free by every repair_design
# Run 6 with 20: extracted slews reached 1.29 times the repair target at SS and 1.40 at FF
# (a 96-load buffer on the scan enable), so 320 ps needs a target under 228 ps.
SLEW_MARGIN = 35

# routing
SIGNAL_LAYERS = M1-M7
CLOCK_LAYERS = M4-M7
SUPPLY_TOP_LAYER = M9

# clock tree
CTS_BUFFER = BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 40
CTS_LEAF_SPAN = 30
CTS_SETUP_MARGIN = 10
CTS_HOLD_MARGIN = 15
# delay of one BUFx12 delay stage at SS, for the branch balancing
CTS_DELAY_STEP = 24
# setup slack that hold repair leaves on each path it buffers, in ps
HOLD_SETUP_MARGIN = 25

# broadcast register clones, span in um and slack in ps
CLONE_REGISTERS = u_back.active_weight u_back.active_modulation u_dft.active_angle_scale
CLONE_SPAN = 60
CLONE_SLACK = 150
CLONE_INVERTER = INVx2_ASAP7_75t_R

# global and detailed routing, margins in ps
ROUTE_THREADS = 12
ROUTE_LAYER_ADJUSTMENT = 0.25
ROUTE_SETUP_MARGIN = 5
# The tree stage repairs hold to 15 ps on the same placement parasitics; the route stage's
# repair only restores what setup repair took. With 20 ps and 25 ps of setup kept, run 7's
# second route stage buffered 5,702 endpoints, 16 buffers on one equalizer path, and setup
# at global route fell from +5.0 to -91.1 ps.
ROUTE_HOLD_MARGIN = 15
ROUTE_HOLD_SETUP_MARGIN = 50
HOLD_BUFFER = BUFx2_ASAP7_75t_R
HOLD_BUFFER_DELAY = 10
ROUTE_HOLD_LEFTOVER = 5
# timing repair on the routed block, margins in ps
# Repair is off. Extraction in the ECO session rewrites every wire and drops the router's
# patches, and the detailed router then needs about 40 GB whatever the size of the change
# (runs/eco_attempt.rst), so the stage only reports the routed block's extracted timing.
ECO_REPAIR = 0
# Flavour swaps need no routing and run instead (flow/eco_vt.tcl).
ECO_VT_SWAP = 1
ECO_SETUP_MARGIN = 2
ECO_HOLD_MARGIN = 5
# The kit's default max_transition, which sign-off holds every pin to. Drivers of pins within
# the margin of it move to a faster flavour, because the route stage's slew repair works on
# estimated wires and left one 69 um net at 325 ps in run 7.
ECO_SLEW_LIMIT = 320
ECO_SLEW_MARGIN = 10

FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# final layout and views
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

include flow/upright.mk
