LAYPNR       ?= $(shell command -v laypnr)
OPENROAD     ?= $(shell command -v openroad)
PNR_THREADS  ?= 8
PLATFORM_DIR ?= $(abspath build/kit/asap7)
PNR_FLOW     := $(abspath flow)
PNR_LEVELS   := bsa_port bsa_top

PNR_NETLIST_bsa_port ?= build/bsa_port/synth/bsa_port.v
PNR_NETLIST_bsa_top  ?= build/bsa_top/synth/bsa_top.v
PNR_SDC_bsa_port     ?= constraints/bsa_port.func.sdc
PNR_SDC_bsa_top      ?= constraints/bsa_top.func.sdc

# The kit copy and the netlists come from the synthesis include's rules.
PNR_KIT ?= $(KIT_READY)

# The top is placed, clocked and timed with the routed partition's views.
# The placed views stay for the early sign-off of the partition alone.
PORT_PLACED_VIEWS := build/bsa_port/abstract
PNR_PORT_VIEWS    ?= build/bsa_port/final/views
pnr_results = $(abspath build/$(1)/pnr)/results/asap7/$(1)/base

pnr_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_FLOW)/$(1)/config.mk \
	WORK_HOME=$(abspath build/$(1)/pnr) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST_$(1))) \
	SDC_FILE=$(abspath $(PNR_SDC_$(1))) \
	PORT_VIEWS=$(abspath $(PNR_PORT_VIEWS)) \
	ROUTER_HOOK=$(abspath tools/router_hooks.tcl)

# The flow's variables as a shell script, for the steps outside the flow.
pnr_vars = $(abspath build/$(1)/pnr)/objects/asap7/$(1)/base/vars.sh

# A stage reruns only when the content of its inputs changes: its stamp holds
# their checksums and keeps its date unless one of them changed.
define pnr_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# STAGE INPUTS
# The flow reads the partition's LEF into the top's first database, so a new
# LEF has to rebuild that too.
pnr_synth_bsa_top = $(PNR_PORT_VIEWS)/bsa_port.lef
pnr_floorplan_bsa_port = $(addprefix $(PNR_FLOW)/,floorplan_port.tcl io_port.tcl pdn_port.tcl rf_supply_vias.tcl \
	scan_swap.tcl scan_common.tcl route_layers_port.tcl)
pnr_floorplan_bsa_top = $(addprefix $(PNR_FLOW)/,floorplan_top.tcl io_top.tcl pdn_top.tcl \
	scan_swap.tcl scan_common.tcl top_outline.tcl rc_top.tcl) \
	$(addprefix $(PNR_PORT_VIEWS)/,bsa_port.lef bsa_port_slow.lib bsa_port_fast.lib)
pnr_place = $(addprefix $(PNR_FLOW)/,scan_stitch.tcl scan_common.tcl)

# STAGES
# The netlist and the SDC go in as the flow's synthesis results, so that its
# own synthesis never runs. Each stage keeps the flow's databases.
define pnr_level
build/$(1)/pnr/stamps/synth.sha: $(PNR_NETLIST_$(1)) $(PNR_SDC_$(1)) $(PNR_KIT) FORCE
	$$(call pnr_stamp,$$(PNR_NETLIST_$(1)) $$(PNR_SDC_$(1)) flow/$(1)/config.mk $(pnr_synth_$(1)))

$(call pnr_results,$(1))/1_synth.odb: build/$(1)/pnr/stamps/synth.sha
	@mkdir -p $$(@D)
	cp $$(PNR_NETLIST_$(1)) $$(@D)/1_2_yosys.v
	cp $$(PNR_SDC_$(1)) $$(@D)/1_2_yosys.sdc
	$$(call pnr_orfs,$(1)) do-1_synth vars

build/$(1)/pnr/stamps/floorplan.sha: $(call pnr_results,$(1))/1_synth.odb FORCE
	$$(call pnr_stamp,$$< flow/$(1)/config.mk $(pnr_floorplan_$(1)))

$(call pnr_results,$(1))/2_floorplan.odb: build/$(1)/pnr/stamps/floorplan.sha
	$$(call pnr_orfs,$(1)) do-floorplan

build/$(1)/pnr/stamps/place.sha: $(call pnr_results,$(1))/2_floorplan.odb FORCE
	$$(call pnr_stamp,$$< flow/$(1)/config.mk $(pnr_place))

$(call pnr_results,$(1))/3_place.odb: build/$(1)/pnr/stamps/place.sha
	$$(call pnr_orfs,$(1)) do-place

build/$(1)/placed.def: $(call pnr_results,$(1))/3_place.odb $(PNR_FLOW)/export_def.tcl $(PNR_FLOW)/report_place.tcl \
		$(PNR_FLOW)/check_legal.tcl
	. $(call pnr_vars,$(1)) && DB=$$< DEF=$$(abspath $$@) VERILOG=$$(abspath build/$(1)/placed.v) \
	  $$(LAYPNR) -exit -no_init $(PNR_FLOW)/export_def.tcl > build/$(1)/export_def.log 2>&1
	. $(call pnr_vars,$(1)) && DB=$$< SDC=$(call pnr_results,$(1))/3_place.sdc \
	  $$(LAYPNR) -exit -no_init -threads $$(PNR_THREADS) $(PNR_FLOW)/report_place.tcl > build/$(1)/place_report.txt 2>&1
	grep -E '^(cells|SLVT|Design area|worst slack|tns)' build/$(1)/place_report.txt

.PHONY: floorplan-$(1) place-$(1) images-$(1) grt-$(1) ir-$(1) check-$(1)
floorplan-$(1): $(call pnr_results,$(1))/2_floorplan.odb
place-$(1): build/$(1)/placed.def

images-$(1): build/$(1)/placed.def
	. $(call pnr_vars,$(1)) && QT_QPA_PLATFORM=offscreen DEF=$$(abspath $$<) OUT=$$(abspath build/$(1)) \
	  $$(OPENROAD) -no_init -exit $(PNR_FLOW)/images.tcl > build/$(1)/images.log 2>&1

grt-$(1): build/$(1)/placed.def
	. $(call pnr_vars,$(1)) && DB=$(call pnr_results,$(1))/3_place.odb OUT=$$(abspath build/$(1)) \
	  $$(LAYPNR) -exit -no_init -threads $$(PNR_THREADS) $(PNR_FLOW)/global_route.tcl > build/$(1)/global_route.log 2>&1
	grep -i overflow build/$(1)/global_route.log | tail -3

ir-$(1): build/$(1)/placed.def $(PNR_FLOW)/ir_estimate.tcl
	@mkdir -p build/$(1)/ir
	. $(call pnr_vars,$(1)) && DB=$(call pnr_results,$(1))/3_place.odb SDC=$$(abspath $$(PNR_SDC_$(1))) \
	  OUT=$$(abspath build/$(1)/ir) $$(LAYPNR) -exit -no_init -threads $$(PNR_THREADS) $(PNR_FLOW)/ir_estimate.tcl \
	  > build/$(1)/ir/ir.log 2>&1
	@. $(call pnr_vars,$(1)) && awk -v limit=$$$$IR_LIMIT_PCT '/^Net / {net = $$$$3} \
	  /^Percentage drop/ {print net, $$$$4 "%", "of", limit "%"; if ($$$$4 > limit) bad = 1} END {exit bad}' \
	  build/$(1)/ir/ir.log

check-$(1): build/$(1)/placed.def
	. $(call pnr_vars,$(1)) && python3 scripts/check_floorplan.py --level $(1) --def $$< \
	  --config flow/$(1)/config.mk --lef $$$$SC_LEF $$$$ADDITIONAL_LEFS
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# The top's estimate takes each partition's power from the partition's own.
ir-bsa_top: ir-bsa_port

# PARTITION VIEWS
# Each corner's Liberty is written in a session of its own, from the placed
# SDC without set_driving_cell: several corners in one session and the port's
# driving cell both skew the arcs that the top reads.
$(PORT_PLACED_VIEWS)/bsa_port.lef $(PORT_PLACED_VIEWS)/bsa_port_slow.lib $(PORT_PLACED_VIEWS)/bsa_port_typ.lib \
		$(PORT_PLACED_VIEWS)/bsa_port_fast.lib &: \
		build/bsa_port/placed.def $(PNR_FLOW)/abstract_port.tcl
	@mkdir -p $(PORT_PLACED_VIEWS)
	grep -v '^set_driving_cell' $(call pnr_results,bsa_port)/3_place.sdc > $(PORT_PLACED_VIEWS)/bsa_port.sdc
	. $(call pnr_vars,bsa_port) && for corner in slow typ fast; do \
	  CORNER_NAME=$$corner DB=$(call pnr_results,bsa_port)/3_place.odb \
	  SDC=$(abspath $(PORT_PLACED_VIEWS))/bsa_port.sdc OUT=$(abspath $(PORT_PLACED_VIEWS)) \
	  $(LAYPNR) -exit -no_init $(PNR_FLOW)/abstract_port.tcl > $(PORT_PLACED_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

.PHONY: abstract-bsa_port
abstract-bsa_port: $(PORT_PLACED_VIEWS)/bsa_port.lef

# ROUTING STAGES OF THE PARTITION
# The same content stamps as above. The ECO takes the routed and filled
# database and writes it as the flow's 5_route.odb, which the flow's finish
# then fills, reports and streams.
PORT_RESULTS := $(call pnr_results,bsa_port)
PORT_STAMPS  := build/bsa_port/pnr/stamps
PORT_FINAL   := build/bsa_port/final
pnr_cts_inputs   = $(addprefix $(PNR_FLOW)/,cts_pre_port.tcl post_cts_port.tcl rf_ties.tcl post_cts.tcl scan_reorder.tcl \
	scan_common.tcl repair_common.tcl port_buffers.tcl) $(abspath tools/router_hooks.tcl)
pnr_eco_inputs   = $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/eco_timing.tcl $(PNR_FLOW)/repair_common.tcl \
	$(PNR_FLOW)/rcx.tcl $(abspath tools/router_hooks.tcl)

$(PORT_STAMPS)/cts.sha: $(PORT_RESULTS)/3_place.odb FORCE
	$(call pnr_stamp,$< flow/bsa_port/config.mk $(PNR_SDC_bsa_port) $(pnr_cts_inputs))

$(PORT_RESULTS)/4_cts.odb: $(PORT_STAMPS)/cts.sha
	$(call pnr_orfs,bsa_port) do-cts

$(PORT_STAMPS)/route.sha: $(PORT_RESULTS)/4_cts.odb FORCE
	$(call pnr_stamp,$< flow/bsa_port/config.mk $(PNR_FLOW)/grt_repair.tcl $(PNR_FLOW)/repair_common.tcl \
	  $(abspath tools/router_hooks.tcl))

$(PORT_RESULTS)/5_3_fillcell.odb: $(PORT_STAMPS)/route.sha
	$(call pnr_orfs,bsa_port) do-5_1_grt do-5_2_route do-5_3_fillcell

$(PORT_STAMPS)/eco.sha: $(PORT_RESULTS)/5_3_fillcell.odb FORCE
	$(call pnr_stamp,$< flow/bsa_port/config.mk $(pnr_eco_inputs))

# The ECO reads the routed and filled database and writes it as the flow's
# 5_route.odb, which the flow's finish then fills, reports and streams.
define pnr_eco
	@mkdir -p build/$(1)/eco
	cp $(call pnr_results,$(1))/5_1_grt.sdc $(call pnr_results,$(1))/5_route.sdc
	. $(call pnr_vars,$(1)) && DB=$(call pnr_results,$(1))/5_3_fillcell.odb SDC=$(call pnr_results,$(1))/5_route.sdc \
	  DRC_REPORT=$$REPORTS_DIR/5_route_drc.rpt OUT_DB=$(call pnr_results,$(1))/5_route.odb \
	  OUT=$(abspath build/$(1)/eco) ROUTER_HOOK=$(abspath tools/router_hooks.tcl) RCX_EXE=$(OPENROAD) \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) $(PNR_FLOW)/eco.tcl > build/$(1)/eco/eco.log 2>&1
	grep -E '^(before|after|changed|detailed route call)' build/$(1)/eco/eco.log
endef

$(PORT_RESULTS)/5_route.odb: $(PORT_STAMPS)/eco.sha
	$(call pnr_eco,bsa_port)

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/5_route.odb
	$(call pnr_orfs,bsa_port) do-finish do-gds

$(PORT_FINAL)/bsa_port.def $(PORT_FINAL)/bsa_port.gds $(PORT_FINAL)/bsa_port.v &: $(PORT_RESULTS)/6_final.gds
	@mkdir -p $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.def $(PORT_FINAL)/bsa_port.def
	cp $(PORT_RESULTS)/6_final.gds $(PORT_FINAL)/bsa_port.gds
	cp $(PORT_RESULTS)/6_final.v $(PORT_FINAL)/bsa_port.v

# FINAL EXTRACTION
# Each level's final DEF is extracted as the sign-off extracts it, by OpenROAD,
# and the views read that.
define pnr_final_spef
build/$(1)/final/$(1).spef: build/$(1)/final/$(1).def $(PNR_FLOW)/rcx.tcl
	. $(call pnr_vars,$(1)) && RCX_DEF=$$(abspath $$<) RCX_SPEF=$$(abspath $$@) \
	  RCX_LEFS="$$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS" \
	  $(OPENROAD) -no_splash -no_init -exit $(PNR_FLOW)/rcx.tcl > build/$(1)/final/rcx.log 2>&1
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_final_spef,$(level))))

.PHONY: cts-bsa_port route-bsa_port eco-bsa_port gds-bsa_port final-bsa_port
cts-bsa_port: $(PORT_RESULTS)/4_cts.odb
route-bsa_port: $(PORT_RESULTS)/5_3_fillcell.odb
eco-bsa_port: $(PORT_RESULTS)/5_route.odb
gds-bsa_port: $(PORT_RESULTS)/6_final.gds
final-bsa_port: $(PORT_FINAL)/bsa_port.def

# VIEWS OF THE ROUTED PARTITION
# As the placed views, one session a corner, from the partition's SDC without
# set_driving_cell and with the sign-off's extraction of the final DEF. The flow's own SDC names
# each corner's macro library, which a session of one corner lacks.
PORT_ROUTED_VIEWS := $(PORT_FINAL)/views
$(PORT_ROUTED_VIEWS)/bsa_port.lef $(PORT_ROUTED_VIEWS)/bsa_port_slow.lib $(PORT_ROUTED_VIEWS)/bsa_port_typ.lib \
		$(PORT_ROUTED_VIEWS)/bsa_port_fast.lib &: $(PORT_RESULTS)/6_final.gds $(PORT_FINAL)/bsa_port.spef \
		$(PNR_FLOW)/abstract_port.tcl $(PNR_SDC_bsa_port)
	@mkdir -p $(PORT_ROUTED_VIEWS)
	grep -v '^set_driving_cell' $(PNR_SDC_bsa_port) > $(PORT_ROUTED_VIEWS)/bsa_port.sdc
	. $(call pnr_vars,bsa_port) && for corner in slow typ fast; do \
	  CORNER_NAME=$$corner DB=$(PORT_RESULTS)/6_final.odb SPEF=$(abspath $(PORT_FINAL))/bsa_port.spef \
	  SDC=$(abspath $(PORT_ROUTED_VIEWS))/bsa_port.sdc OUT=$(abspath $(PORT_ROUTED_VIEWS)) \
	  $(LAYPNR) -exit -no_init $(PNR_FLOW)/abstract_port.tcl > $(PORT_ROUTED_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

.PHONY: views-bsa_port
views-bsa_port: $(PORT_ROUTED_VIEWS)/bsa_port.lef

# ROUTING STAGES OF THE TOP
# The same content stamps as the partition's. The tree and its repair also
# depend on the partition's views, whose clock tree delay it balances.
TOP_RESULTS := $(call pnr_results,bsa_top)
TOP_STAMPS  := build/bsa_top/pnr/stamps
TOP_FINAL   := build/bsa_top/final
TOP_CTS_HOOK := $(abspath tools/top_noise_cures.tcl)
pnr_cts_top_inputs = $(PNR_FLOW)/post_cts_top.tcl $(PNR_FLOW)/rc_top.tcl $(TOP_CTS_HOOK) \
	$(PNR_FLOW)/scan_reorder.tcl $(PNR_FLOW)/scan_common.tcl $(PNR_FLOW)/repair_common.tcl \
	$(PNR_FLOW)/port_buffers.tcl $(abspath tools/router_hooks.tcl) \
	$(addprefix $(PNR_PORT_VIEWS)/,bsa_port_slow.lib bsa_port_fast.lib)

$(TOP_STAMPS)/cts.sha: $(TOP_RESULTS)/3_place.odb FORCE
	$(call pnr_stamp,$< flow/bsa_top/config.mk $(PNR_SDC_bsa_top) $(pnr_cts_top_inputs))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(call pnr_orfs,bsa_top) PRE_CTS_TCL=$(TOP_CTS_HOOK) do-cts

$(TOP_STAMPS)/grt.sha: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call pnr_stamp,$< flow/bsa_top/config.mk $(PNR_FLOW)/grt_repair.tcl $(PNR_FLOW)/repair_common.tcl \
	  $(abspath tools/router_hooks.tcl))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha
	$(call pnr_orfs,bsa_top) do-5_1_grt

$(TOP_STAMPS)/route.sha: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call pnr_stamp,$< flow/bsa_top/config.mk)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route.sha
	$(call pnr_orfs,bsa_top) do-5_2_route do-5_3_fillcell

$(TOP_STAMPS)/eco.sha: $(TOP_RESULTS)/5_3_fillcell.odb FORCE
	$(call pnr_stamp,$< flow/bsa_top/config.mk $(pnr_eco_inputs))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco.sha
	$(call pnr_eco,bsa_top)

$(TOP_STAMPS)/gds.sha: $(TOP_RESULTS)/5_route.odb FORCE
	$(call pnr_stamp,$< flow/bsa_top/config.mk $(PNR_FLOW)/final_top.tcl $(PORT_FINAL)/bsa_port.gds)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.sha
	$(call pnr_orfs,bsa_top) do-finish do-gds

$(TOP_FINAL)/bsa_top.def $(TOP_FINAL)/bsa_top.gds $(TOP_FINAL)/bsa_top.v &: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/bsa_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/bsa_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/bsa_top.v

.PHONY: cts-bsa_top global-route-bsa_top route-bsa_top eco-bsa_top gds-bsa_top final-bsa_top
cts-bsa_top: $(TOP_RESULTS)/4_cts.odb
global-route-bsa_top: $(TOP_RESULTS)/5_1_grt.odb
route-bsa_top: $(TOP_RESULTS)/5_3_fillcell.odb
eco-bsa_top: $(TOP_RESULTS)/5_route.odb
gds-bsa_top: $(TOP_RESULTS)/6_final.gds
final-bsa_top: $(TOP_FINAL)/bsa_top.def
