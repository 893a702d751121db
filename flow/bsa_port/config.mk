export DESIGN_NAME     = bsa_port
export DESIGN_NICKNAME = bsa_port
export PLATFORM        = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# LIBRARIES
# LVT comes first, so flops, clock buffers, taps and fillers are LVT. SLVT is
# left to timing repair and stays under 35% of the cells.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
MACRO_LEF              ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_SLOW_LIB         ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64_SS.lib
MACRO_FAST_LIB         ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64_FF.lib
export ADDITIONAL_LEFS  = $(MACRO_LEF)
export ADDITIONAL_LIBS  = $(MACRO_SLOW_LIB)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIB)
export GDS_ALLOW_EMPTY  = fake.*

# The platform sets this list after us, hence the override. DFFHQx4 has Q and
# no scan twin, and the other plain flops and latches must not come back
# through sizing once the scan flops are in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DHLx* DLLx* SDFL*

# FLOORPLAN
# The outline was sized at 52% utilization of release 1.1's synthesized
# netlist (core area = (cell area + macro area) / 0.52) at height:width =
# 94:160, and is kept as it is, so that the top's floorplan and channels and
# the hand-off's footprint stay as released.
FLOORPLAN_UTILIZATION  = 52
FLOORPLAN_ASPECT_RATIO = 0.5875
export DIE_AREA          = 0 0 170.419 101.012
export CORE_AREA         = 1.08 1.08 169.29 99.9
export FOOTPRINT_TCL     = $(FLOW_SCRIPTS)/floorplan_port.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# A pair of macros and its channel span ten M5 strap pitches. About 290 wires
# leave a channel's mouth (both macros' data, addresses and controls), and
# nine pitches (an 8.336 um channel) left the mouths about 30 tracks short.
export MACRO_CHANNEL     = 11.12
export MACRO_HALO        = 0.5
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn_port.tcl
# Right after the grid, its vias onto these macros' supply bars are redrawn
# with an M4 pad that is legal outside the macro's abstract
# (flow/rf_supply_vias.tcl).
export POST_PDN_TCL      = $(FLOW_SCRIPTS)/rf_supply_vias.tcl
export RF_VIA_MACRO      = fakeregfile_64x64
# M5 straps of each net every 2.784 um (58 tracks), the first centre on a
# track with the core 1.08 um in
export STRAP_PITCH       = 2.784
export STRAP_OFFSET      = 0.996
export PIN_LAYER_H       = M4
export PIN_LAYER_V       = M5
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/route_layers_port.tcl

# PLACE
export PLACE_DENSITY     = 0.62
# The lane outputs drive the top's long wires to the east edge.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_L
export INPUT_BUFFER_CELL = BUFx6f_ASAP7_75t_L
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS       = clk_smp:0:8
export TNS_END_PERCENT   = 100

# CTS
# Timing repair waits for the tree, behind the constraints read afresh.
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's leaves stop at BUFx16f: with BUFx24 free it made 54 BUFx24
# leaves, and the clock tree drew 3.08 mW at TT against 2.56 without them
# (trim-port-1, trim-port-2).
export CTS_BUF_LIST      = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
	BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL       = $(FLOW_SCRIPTS)/cts_pre_port.tcl
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/post_cts_port.tcl
# Once the tree is built, neighbouring write-mask pins of a register file
# share a tie cell, 32 bits (3 um of its pin edge) to one (flow/rf_ties.tcl).
export RF_TIE_GROUP      = 32
# The register files' own tree: a root and a buffer a bank, then each macro's
# two clock gates beside its clock pins, each gate driving one pin (about
# 25 fF).
export MACRO_CLOCK_PORT   = clk_smp
export MACRO_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_GATE   = ICGx4_ASAP7_75t_L
export FLOW_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# The routed ECO pads hold to 9 ps and gives the register files' clock pins
# 1 ps of hold uncertainty over the SDC's 8 ps (flow/eco.tcl). Its extraction
# is the sign-off's, which read hold at most 0.2 ps worse at registers and
# 0.6 ps worse at register-file data pins (doc/plan.rst, Margins).
export ECO_HOLD_MARGIN   = 9
export HOLD_DELAY_CELLS  = HB1xp67 HB2xp67 HB3xp67 HB4xp67
export MACRO_HOLD_PINS   = *u_macro/?clk
export MACRO_HOLD_UNCERTAINTY = 9
# Setup repair on the estimates works to 30 ps, and the routed ECO repairs
# what is left under 41 ps: release 1.1's 39.8 ps and a little. The sign-off
# read +57.9 ps at 35 (release 1.2) and +57.6 ps at 30 (trim-port-1).
export SETUP_SLACK_MARGIN = 30
export ECO_SETUP_MARGIN   = 41
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
# A hook of the router's own, if the make include names one
export ROUTER_HOOK ?=

# ROUTE
export SKIP_REPORT_METRICS = 1

# POWER
# Drop is judged at the typical corner, and each macro adds 1.2 mW.
MACRO_TYP_LIB          ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64_TT.lib
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MACRO_TYP_LIB)
export IR_SUPPLY        = 0.70
export IR_ACTIVITY      = 0.2
export IR_MACRO_POWER   = fakeregfile_64x64 1.2e-3
export IR_LIMIT_PCT     = 0.5
