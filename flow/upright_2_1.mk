# release 2.1
# Release 2.1 takes release 2.0's placed database and builds its own clock tree, scan order,
# hold repair, routing and ECO in build/upright_2_1 (doc/specification.rst, Clock tree).
UPRIGHT_2_1_BUILD = build/upright_2_1

# Releases 2.2 and 2.3 take these settings too, with their own start (flow/upright_2_2.mk).
ifneq ($(filter 2.1 2.2 2.3,$(UPRIGHT_RELEASE)),)
CTS_START = $(UPRIGHT_BASE)/place.odb
SCRIPT_cts = flow/clock_tree.tcl
INPUTS_cts = $(CTS_START) flow/clock_tree.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/scan_order.tcl \
    flow/hold_classes.tcl flow/sram_access.tcl flow/clone.tcl flow/corners.tcl $(FLOW_SDC)
FLOORPLAN_REFERENCE = $(UPRIGHT_BASE)/place.odb

# clock tree
CTS_BUFFER = BUFx12f_ASAP7_75t_SL
CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
CTS_GATE = ICGx2_ASAP7_75t_SL
CTS_BALANCE_BUFFER = BUFx4f_ASAP7_75t_SL
CTS_DELAY_STEP = 10

# hold margins by endpoint class, in ps, on top of the clock's 8 ps of uncertainty
# A class's margin covers the largest loss between the placement estimate and extraction
# that its endpoints showed near the margin (runs/run14.rst, runs/run15.rst). The SRAM
# inputs lost up to 32.5 ps behind the SRAM clock buffers, and scan steps between leaves up
# to 23.3 ps. The route stage keeps the smallest margin.
HOLD_UNCERTAINTY = 8
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
HOLD_CLASS_MARGINS = sram 40 same_leaf 12 scan_in 28 same_branch 20 gated_free 25 cross_clock 25 port 25 port_out 25 other 25
ROUTE_HOLD_MARGIN = 12
ROUTE_HOLD_LEFTOVER = 12
endif
export HOLD_CELLS CTS_TRUNK_BUFFER CTS_START CTS_GATE CTS_BALANCE_BUFFER HOLD_UNCERTAINTY HOLD_CLASS_MARGINS FLOORPLAN_REFERENCE
