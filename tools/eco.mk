# RELEASE 1.4: THE FRAC ECO
# The Makefile includes this file up to commit de136fc, where it runs. Release 1.5 is laid out anew and leaves it
# outside the build.
# Synthesis of the patched RTL, the ECO on release 1.3's routed partition with its finish, extraction and views,
# and the top's stream with the new partition. The patched copies and their design descriptions come from the
# Makefile (FRAC_SOURCES). The sign-off's equivalence check proves the ECO's netlist against the patched RTL,
# resynthesized: eqcheck on the routed netlist gave no answer in three jobs (runs/runs.rst, frac-equiv-1 to -3).
FRAC_VARIANT      := frac
frac_results       = $(abspath build/$(1)/pnr)/results/asap7/$(1)/$(FRAC_VARIANT)
PORT_FRAC_RESULTS := $(call frac_results,bsa_port)
TOP_FRAC_RESULTS  := $(call frac_results,bsa_top)
PORT_FRAC         := build/bsa_port/frac
TOP_FRAC          := build/bsa_top/frac
PORT_FRAC_VIEWS   := $(PORT_FRAC)/views

# SYNTHESIS OF THE PATCHED RTL
# As each level's own synthesis, on the patched copy of rtl/. The top holds the partition as a black box, so its
# netlist is release 1.3's.
define frac_synth
$(FRAC_DIR)/$(1)/synth/$(1).v: $(FRAC_SOURCES) $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) tools/synth.tcl $(KIT_READY)
	@mkdir -p $$(@D)
	/usr/bin/time -f "synthesis of $(1), frac ECO: %e s, %M kB" -o $$(@D)/time.txt $(GATESYN) tools/synth.tcl \
	  top $(TOP_$(1)) out $$(@D) kit $(KIT_DIR) sdc $$(SDC_$(1)) \
	  vts "$(SYNTH_VTS)" threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) resets "$(RESETS_$(1))" \
	  blackboxes "$(BLACKBOXES_$(1))" block_libs "$(BLOCK_LIBS_$(1))" block_lefs "$(BLOCK_LEFS_$(1))" \
	  include "$$(call include_of,$(1))" files "$$(call frac_rtl_of,$(1))" \
	  > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/time.txt $$(@D)/cells.txt

.PHONY: synth-frac-$(1)
synth-frac-$(1): $(FRAC_DIR)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call frac_synth,$(level))))

# THE ECO ON THE ROUTED PARTITION
# From release 1.3's final database, as make rebuilds it, to the flow's 5_route.odb of the frac variant, which the
# flow's finish then reports and streams as it does release 1.3's. A content stamp reruns it.
frac_eco_inputs := $(PNR_FLOW)/frac_eco.tcl $(PNR_FLOW)/eco_timing.tcl $(PNR_FLOW)/repair_common.tcl \
	$(PNR_FLOW)/rcx.tcl $(abspath tools/router_hooks.tcl) flow/bsa_port/config.mk

$(PORT_FRAC)/stamps/eco.sha: $(PORT_RESULTS)/6_final.gds FORCE
	$(call pnr_stamp,$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.sdc $(frac_eco_inputs))

$(PORT_FRAC_RESULTS)/5_route.odb: $(PORT_FRAC)/stamps/eco.sha
	@mkdir -p $(@D) $(PORT_FRAC)/eco
	cp $(PORT_RESULTS)/6_final.sdc $(@D)/5_route.sdc
	. $(call pnr_vars,bsa_port) && DB=$(PORT_RESULTS)/6_final.odb SDC=$(PORT_RESULTS)/6_final.sdc \
	  OUT=$(abspath $(PORT_FRAC)/eco) OUT_DB=$@ RCX_EXE=$(OPENROAD) ROUTER_HOOK=$(abspath tools/router_hooks.tcl) \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) $(PNR_FLOW)/frac_eco.tcl > $(PORT_FRAC)/eco/eco.log 2>&1 \
	  || { tail -5 $(PORT_FRAC)/eco/eco.log; exit 1; }
	grep -E '^(before|after|added|detailed route call|broke)' $(PORT_FRAC)/eco/eco.log

$(PORT_FRAC_RESULTS)/6_final.gds: $(PORT_FRAC_RESULTS)/5_route.odb
	$(call pnr_orfs,bsa_port) FLOW_VARIANT=$(FRAC_VARIANT) do-finish do-gds vars

$(PORT_FRAC)/bsa_port.def $(PORT_FRAC)/bsa_port.gds $(PORT_FRAC)/bsa_port.v &: $(PORT_FRAC_RESULTS)/6_final.gds
	cp $(PORT_FRAC_RESULTS)/6_final.def $(PORT_FRAC)/bsa_port.def
	cp $(PORT_FRAC_RESULTS)/6_final.gds $(PORT_FRAC)/bsa_port.gds
	cp $(PORT_FRAC_RESULTS)/6_final.v $(PORT_FRAC)/bsa_port.v

# The sign-off's extraction of the ECO's DEF, and the views on it, one session a corner as release 1.3's.
$(PORT_FRAC)/bsa_port.spef: $(PORT_FRAC)/bsa_port.def $(PNR_FLOW)/rcx.tcl
	. $(call pnr_vars,bsa_port) && RCX_DEF=$(abspath $<) RCX_SPEF=$(abspath $@) \
	  RCX_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	  $(OPENROAD) -no_splash -no_init -exit $(PNR_FLOW)/rcx.tcl > $(PORT_FRAC)/rcx.log 2>&1

$(PORT_FRAC_VIEWS)/bsa_port.lef $(PORT_FRAC_VIEWS)/bsa_port_slow.lib $(PORT_FRAC_VIEWS)/bsa_port_typ.lib \
		$(PORT_FRAC_VIEWS)/bsa_port_fast.lib &: $(PORT_FRAC_RESULTS)/6_final.gds $(PORT_FRAC)/bsa_port.spef \
		$(PNR_FLOW)/abstract_port.tcl $(PNR_SDC_bsa_port)
	@mkdir -p $(PORT_FRAC_VIEWS)
	grep -v '^set_driving_cell' $(PNR_SDC_bsa_port) > $(PORT_FRAC_VIEWS)/bsa_port.sdc
	. $(call pnr_vars,bsa_port) && for corner in slow typ fast; do \
	  CORNER_NAME=$$corner DB=$(PORT_FRAC_RESULTS)/6_final.odb SPEF=$(abspath $(PORT_FRAC))/bsa_port.spef \
	  SDC=$(abspath $(PORT_FRAC_VIEWS))/bsa_port.sdc OUT=$(abspath $(PORT_FRAC_VIEWS)) \
	  $(LAYPNR) -exit -no_init $(PNR_FLOW)/abstract_port.tcl > $(PORT_FRAC_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done

# THE TOP WITH THE NEW PARTITION
# The top's layout is release 1.3's. flow/frac_top.tcl writes its final database and DEF again as the frac
# variant's, and the flow's stream merges it with the ECO's partition GDS, with the ECO's views in the flow's
# settings. The views are given on the flow's command line, after the ones that pnr_orfs gives (the last one counts):
# as a target-specific variable they also reached release 1.3's top stages below this rule, which then rebuilt on
# the ECO's views.
frac_port_views := $(addprefix $(PORT_FRAC_VIEWS)/,bsa_port.lef bsa_port_slow.lib bsa_port_typ.lib bsa_port_fast.lib)

$(TOP_FRAC)/stamps/gds.sha: $(TOP_RESULTS)/6_final.gds $(PORT_FRAC)/bsa_port.gds $(PORT_FRAC_VIEWS)/bsa_port.lef FORCE
	$(call pnr_stamp,$(addprefix $(TOP_RESULTS)/6_final.,odb def v sdc) $(PORT_FRAC)/bsa_port.gds $(frac_port_views) \
	  flow/bsa_top/config.mk $(PNR_FLOW)/frac_top.tcl)

$(TOP_FRAC_RESULTS)/6_final.gds: $(TOP_FRAC)/stamps/gds.sha
	@mkdir -p $(@D) $(abspath build/bsa_top/pnr)/logs/asap7/bsa_top/$(FRAC_VARIANT) $(TOP_FRAC)
	cp $(addprefix $(TOP_RESULTS)/6_final.,v sdc) $(@D)/
	DB=$(TOP_RESULTS)/6_final.odb OUT_DB=$(@D)/6_final.odb OUT_DEF=$(@D)/6_final.def \
	  $(LAYPNR) -exit -no_init $(PNR_FLOW)/frac_top.tcl > $(TOP_FRAC)/frac_top.log 2>&1 \
	  || { tail -5 $(TOP_FRAC)/frac_top.log; exit 1; }
	$(call pnr_orfs,bsa_top) FLOW_VARIANT=$(FRAC_VARIANT) PORT_VIEWS=$(abspath $(PORT_FRAC_VIEWS)) \
	  ADDITIONAL_GDS=$(abspath $(PORT_FRAC)/bsa_port.gds) do-gds vars

$(TOP_FRAC)/bsa_top.def $(TOP_FRAC)/bsa_top.gds $(TOP_FRAC)/bsa_top.v &: $(TOP_FRAC_RESULTS)/6_final.gds
	cp $(TOP_FRAC_RESULTS)/6_final.def $(TOP_FRAC)/bsa_top.def
	cp $(TOP_FRAC_RESULTS)/6_final.gds $(TOP_FRAC)/bsa_top.gds
	cp $(TOP_FRAC_RESULTS)/6_final.v $(TOP_FRAC)/bsa_top.v

.PHONY: eco-frac-bsa_port views-frac-bsa_port final-frac-bsa_top
eco-frac-bsa_port: $(PORT_FRAC)/bsa_port.def
views-frac-bsa_port: $(PORT_FRAC_VIEWS)/bsa_port.lef
final-frac-bsa_top: $(TOP_FRAC)/bsa_top.def
