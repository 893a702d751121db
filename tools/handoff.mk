HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast

# VIEWS OF EACH LEVEL FOR THE HAND-OFF
# The routed layouts are read where they lie, with no rule back to the layout's own targets, so that a hand-off
# never rebuilds a layout. A stamp of the inputs' checksums reruns the sessions when one of them changes.
HANDOFF_ABSTRACT_bsa_port := $(PNR_FLOW)/abstract_port.tcl
HANDOFF_ABSTRACT_bsa_top  := $(PNR_FLOW)/abstract_top.tcl
handoff_inputs_bsa_top    := $(addprefix $(RELEASE_PORT_VIEWS)/,bsa_port.lef bsa_port_slow.lib bsa_port_typ.lib \
	bsa_port_fast.lib)

# Each corner's Liberty is written in a session of its own, from the level's functional SDC without
# set_driving_cell, on the sign-off's extraction of the final DEF. The slow session also writes the LEF.
define handoff_views
$(HANDOFF_DIR)/$(1)/logs/inputs.sha: FORCE
	$$(call pnr_stamp,$(call release_results,$(1))/6_final.odb $(FINAL_DEF_$(1)) $(PNR_FLOW)/rcx.tcl \
	  constraints/$(1).func.sdc $(PNR_FLOW)/handoff.tcl $(HANDOFF_ABSTRACT_$(1)) $(handoff_inputs_$(1)))

handoff_views_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).v $(1).pg.v $(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))

$$(handoff_views_$(1)) &: $(HANDOFF_DIR)/$(1)/logs/inputs.sha
	grep -v '^set_driving_cell' constraints/$(1).func.sdc > $(HANDOFF_DIR)/$(1)/logs/views.sdc
	. $(call release_vars,$(1)) && DB=$(call release_results,$(1))/6_final.odb LEVEL=$(1) OUT=$(abspath $(HANDOFF_DIR)/$(1)) \
	  $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(PNR_FLOW)/handoff.tcl \
	  > $(HANDOFF_DIR)/$(1)/logs/netlists.log 2>&1 || { tail -5 $(HANDOFF_DIR)/$(1)/logs/netlists.log; exit 1; }
	. $(call release_vars,$(1)) && RCX_DEF=$(abspath $(FINAL_DEF_$(1))) RCX_SPEF=$(abspath $(HANDOFF_DIR)/$(1))/logs/$(1).spef \
	  RCX_LEFS="$$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS" $(OPENROAD) -no_splash -no_init -exit $(PNR_FLOW)/rcx.tcl \
	  > $(HANDOFF_DIR)/$(1)/logs/rcx.log 2>&1 || { tail -5 $(HANDOFF_DIR)/$(1)/logs/rcx.log; exit 1; }
	. $(call release_vars,$(1)) && for corner in $(HANDOFF_CORNERS); do \
	  CORNER_NAME=$$$$corner DB=$(call release_results,$(1))/6_final.odb SPEF=$(abspath $(HANDOFF_DIR)/$(1))/logs/$(1).spef \
	  SDC=$(abspath $(HANDOFF_DIR)/$(1))/logs/views.sdc OUT=$(abspath $(HANDOFF_DIR)/$(1)) \
	  $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_ABSTRACT_$(1)) \
	  > $(HANDOFF_DIR)/$(1)/logs/$$$$corner.log 2>&1 || { tail -5 $(HANDOFF_DIR)/$(1)/logs/$$$$corner.log; exit 1; }; \
	done

.PHONY: handoff-views-$(1)
handoff-views-$(1): $$(handoff_views_$(1))
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_views,$(level))))
