export DESIGN_NAME     = bsa_top
export DESIGN_NICKNAME = bsa_top
export PLATFORM        = asap7

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PORT_VIEWS   ?= $(abspath $(FLOW_SCRIPTS)/../build/bsa_port/final/views)

# LIBRARIES
# The partition comes as its routed LEF, one Liberty view per corner and its
# GDS, which the top's stream takes in place of the LEF's outline.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(PORT_VIEWS)/bsa_port.lef
export ADDITIONAL_LIBS  = $(PORT_VIEWS)/bsa_port_slow.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PORT_VIEWS)/bsa_port_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PORT_VIEWS)/bsa_port_fast.lib
export ADDITIONAL_GDS   = $(abspath $(FLOW_SCRIPTS)/../build/bsa_port/final/bsa_port.gds)
export GDS_ALLOW_EMPTY  = fake.*

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DHLx* DLLx* SDFL*

# FLOORPLAN
# Two columns of four partitions with a 20 um spine, 7.8 um edge columns and
# 8 um bands at width:height = 1:1.2. The channels between rows follow. The
# edge columns carry the port buffers and the fan-out of the words of the
# partition beside them, which overflowed a 6 um column at the east edge.
export PARTITION_EDGE    = 7.8
export PARTITION_SPINE   = 20.0
export PARTITION_BAND    = 8.0
TOP_OUTLINE := $(shell tclsh $(FLOW_SCRIPTS)/top_outline.tcl $(PORT_VIEWS)/bsa_port.lef \
  $(PARTITION_EDGE) $(PARTITION_SPINE) $(PARTITION_BAND) 1.08 2>/dev/null)
export DIE_AREA          = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA         = $(wordlist 3,6,$(TOP_OUTLINE))
export PARTITION_CHANNEL = $(word 7,$(TOP_OUTLINE))
export FOOTPRINT_TCL     = $(FLOW_SCRIPTS)/floorplan_top.tcl
export MACRO_HALO        = 1.0
export FEEDTHROUGH_SOUTH = u_feedthrough.south_stage*
export FEEDTHROUGH_NORTH = u_feedthrough.north_stage*
export FEEDTHROUGH_CHUNK = 32
export FEEDTHROUGH_DEPTH = 2.7
export GRANT_CORE        = u_grant.*
export GRANT_SLICES      = u_grant.g_slice*
# The fenced grant logic is mostly full adders, whose pins want more room.
export GRANT_CORE_DENSITY = 0.35
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn_top.tcl
export PIN_LAYER_H       = M4
export PIN_LAYER_V       = M5
export PIN_LAYER_WIDE    = M7
export PIN_LAYER_CROSSING = M6
export PIN_CROSSING_FILL = 0.75
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACE
export PLACE_DENSITY     = 0.50
# Port buffers that drive the long wires between the edges and the partitions
export BUFFER_PORTS_ARGS = -buffer_cell BUFx6f_ASAP7_75t_L
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc_top.tcl
# Buffering inside timing-driven placement left 13,000 to 16,000 buffers
# here, against 6,500 from the repair after it, and the top's ceiling is
# 28,000 cells. Placement still weights nets by timing.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS       = clk_smp:8:1 clk_cfg:9:1
export SCAN_PARTITION    = bsa_port
export SCAN_PARTITION_CHAINS = 8
export TNS_END_PERCENT   = 100

# CTS
# Timing repair waits for the tree, behind the constraints read afresh.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/post_cts_top.tcl
export FLOW_SDC          = $(SDC_FILE)
# Setup repair on the estimates works to 30 ps, and the routed ECO, whose
# extraction is the sign-off's, repairs what is left under 68 ps: release
# 1.1's 66.6 ps and a little. At 30 ps the ECO read u_grant's arm paths at
# +66.1 ps, and at 40 at +53.4 ps (trim-top-1, trim-top-2).
export SETUP_SLACK_MARGIN = 30
export ECO_SETUP_MARGIN   = 68
# Hold is padded to 5 ps behind the tree, on a first global route, and the
# project's own repair at global route mends what still misses.
export HOLD_SLACK_MARGIN = 0
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
# The ECO on the routed database pads the ends under 8 ps, and those that the
# partitions' inputs capture under 10 ps. Its extraction is the sign-off's,
# which read hold at most 0.2 ps worse at the top's own ends and 2.0 ps worse
# at the partitions' inputs, where the SDC's reference register for the port
# budgets is chosen after extraction there and at the tree here
# (doc/plan.rst, Margins).
export ECO_HOLD_MARGIN = 8
# Hold repair takes the two largest delay cells alone. Most of the top's hold
# cells sit on ports with a zero minimum delay, about 40 ps short each, where
# the smaller cells went two or three to an end: 2,715 hold cells with all
# four, 2,168 with these (trim-top-4, trim-top-5).
export HOLD_DELAY_CELLS = HB3xp67 HB4xp67
export MACRO_HOLD_PINS = u_port*/clk_smp
export MACRO_HOLD_UNCERTAINTY = 10
# A hook of the router's own, if the make include names one
export ROUTER_HOOK ?=

# ROUTE
# Signals stay on M2 to M7, and M8 and M9 carry the supply mesh alone.
export SKIP_REPORT_METRICS = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_top.tcl

# POWER
# Drop is judged at the typical corner. Each partition draws what its own
# estimate found.
PORT_POWER             := $(shell awk '/^Total power/ {print $$4; exit}' $(FLOW_SCRIPTS)/../build/bsa_port/ir/ir.log 2>/dev/null)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(PORT_VIEWS)/bsa_port_typ.lib
export IR_SUPPLY        = 0.70
export IR_ACTIVITY      = 0.2
export IR_MACRO_POWER   = bsa_port $(PORT_POWER)
export IR_LIMIT_PCT     = 2.0
