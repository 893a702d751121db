# RELEASES
# Release 1.5 is laid out from rtl/ with the flow, and make signoff signs off its configurations. Releases 1.3 and
# 1.4 build at commit de136fc. Release 1.4's frac ECO (its patches in eco/, flow/frac_eco.tcl, flow/frac_top.tcl,
# tools/eco.mk and signoff/*.frac*.toml) stays in the tree for that commit, outside the build and the checks.
RELEASE_DIR      ?= final
RELEASE_CONFIG_bsa_port ?= signoff/bsa_port.toml
RELEASE_CONFIG_bsa_top  ?= signoff/bsa_top.toml
RELEASE_RUN_bsa_port    ?= build/signoff/bsa_port.full
RELEASE_RUN_bsa_top     ?= build/signoff/bsa_top.full
RELEASE_PORT_VIEWS      ?= build/bsa_port/$(RELEASE_DIR)/views
FINAL_DEF_bsa_port      ?= build/bsa_port/$(RELEASE_DIR)/bsa_port.def
FINAL_DEF_bsa_top       ?= build/bsa_top/$(RELEASE_DIR)/bsa_top.def
FINAL_NETLIST_bsa_port  ?= build/bsa_port/$(RELEASE_DIR)/bsa_port.v
FINAL_NETLIST_bsa_top   ?= build/bsa_top/$(RELEASE_DIR)/bsa_top.v
RELEASE_VARIANT         ?= base
release_results          = $(abspath build/$(1)/pnr)/results/asap7/$(1)/$(RELEASE_VARIANT)
release_vars             = $(abspath build/$(1)/pnr)/objects/asap7/$(1)/$(RELEASE_VARIANT)/vars.sh

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include tools/timing.mk
include tools/handoff.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

.DEFAULT_GOAL := check

# MODEL AND CASES
.PHONY: cases test-model test-pin-order
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

test-pin-order:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_pin_order.py

# SIGN-OFF GROUPS
# Each run has its own folder, since a run empties the one it writes to.
.PHONY: bench-bsa_port bench-bsa_top early-bsa_port early-bsa_top
bench-bsa_port:
	$(SIGNOFF) run signoff/bsa_port.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/bsa_port.bench

bench-bsa_top:
	$(SIGNOFF) run signoff/bsa_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/bsa_top.bench

# BENCHES AT OTHER PERIODS
# The RTL, its synthesis and its routed netlists under the benches at another clk_smp period: the 0.90 ns grade's
# design descriptions (designs/*.g900.json), or any PERIOD in ns (make bench-period-bsa_top PERIOD=0.93).
# PERIOD_CHECKS adds gatesim or mutants; each run has its own folder.
PERIOD        ?= 0.93
PERIOD_CHECKS ?= design,bench
period_out     = build/signoff/$(1).$(2)$(if $(filter design$(comma)bench,$(PERIOD_CHECKS)),,.$(subst $(comma),-,$(PERIOD_CHECKS)))
.PHONY: bench-g900-bsa_port bench-g900-bsa_top bench-period-bsa_port bench-period-bsa_top
bench-g900-bsa_port bench-g900-bsa_top: bench-g900-%: build/designs/%.g900.json
	$(SIGNOFF) run signoff/$*.period.toml -D variant=g900 -j $(JOBS) --only $(PERIOD_CHECKS) \
	  --out $(call period_out,$*,g900)

bench-period-bsa_port bench-period-bsa_top: bench-period-%: build/designs/%.p$(PERIOD).json
	$(SIGNOFF) run signoff/$*.period.toml -D variant=p$(PERIOD) -j $(JOBS) --only $(PERIOD_CHECKS) \
	  --out $(call period_out,$*,p$(PERIOD))

set_period = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["clocks"][0].update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)'

build/designs/%.g900.json: designs/%.g900.json
	@mkdir -p $(@D)
	cp $< $@

build/designs/bsa_port.p%.json: designs/bsa_port.json
	@mkdir -p $(@D)
	$(set_period) $< $@ $*

build/designs/bsa_top.p%.json: design.json
	@mkdir -p $(@D)
	$(set_period) $< $@ $*

early-bsa_port: build/bsa_port/placed.def
	$(SIGNOFF) run signoff/bsa_port.toml -j $(JOBS) --early $<

early-bsa_top: build/bsa_top/synth/bsa_top.v views-bsa_port
	$(SIGNOFF) run signoff/bsa_top.toml -j $(JOBS) --early $<

# CHECK
# What CI runs on every landing: the model and the pin-order script, both benches with coverage and mutants, the
# register-file clock check, the partition through global placement with its floorplan check, equivalence of the
# placed netlist, the early sign-off of both levels, and the benches at the 0.90 ns grade's clk_smp period.
.PHONY: check
check: test-model test-pin-order bench-bsa_port bench-bsa_top rf-clocks-bsa_port place-bsa_port \
	check-bsa_port equiv-placed-bsa_port early-bsa_port early-bsa_top bench-g900-bsa_port bench-g900-bsa_top

# HOLD BUFFERS
# The routed netlists' hold repair cells by the class of path they sit on, and all their cells and cell area by class.
HOLD_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
HOLD_NETLIST_bsa_port ?= $(FINAL_NETLIST_bsa_port)
HOLD_NETLIST_bsa_top  ?= $(FINAL_NETLIST_bsa_top)
HOLD_PORT_LEF         ?= $(RELEASE_PORT_VIEWS)/bsa_port.lef
.PHONY: hold-buffers
hold-buffers:
	$(PYTHON) scripts/hold_buffers.py --netlist $(HOLD_NETLIST_bsa_port) --lef $(HOLD_LEFS) --label bsa_port --prefixes
	$(PYTHON) scripts/hold_buffers.py --netlist $(HOLD_NETLIST_bsa_top) --lef $(HOLD_LEFS) $(HOLD_PORT_LEF) \
	  --label bsa_top --prefixes

# PICTURES
# The committed pictures in runs/images are drawn at their final width: each level's routed layout, and its placed
# layout and congestion.
PICTURE_WIDTH_bsa_port ?= 700
PICTURE_WIDTH_bsa_top  ?= 600
PLACED_PICTURE_WIDTH   ?= 700
draw = mkdir -p $(3) && . $(call pnr_vars,$(1)) && QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(4) DEF=$(abspath $(2)) \
	OUT=$(abspath $(3)) $(OPENROAD) -no_init -exit flow/images.tcl > $(3)/log.txt 2>&1

define pictures_level
.PHONY: pictures-$(1)
pictures-$(1): build/$(1)/placed.def $$(FINAL_DEF_$(1))
	mkdir -p runs/images
	$$(call draw,$(1),$$(FINAL_DEF_$(1)),build/$(1)/pictures/routed,$$(PICTURE_WIDTH_$(1)))
	$$(call draw,$(1),build/$(1)/placed.def,build/$(1)/pictures/placed,$$(PLACED_PICTURE_WIDTH))
	cp build/$(1)/pictures/routed/$(1)_layout.png runs/images/$(1)_routed.png
	cp build/$(1)/pictures/placed/$(1)_layout.png build/$(1)/pictures/placed/$(1)_congestion.png runs/images/
endef
$(foreach level,bsa_port bsa_top,$(eval $(call pictures_level,$(level))))

# A close-up of one strap crossing a register file's supply bar in the partition's GDS (M4, V4, M5): the supply
# via that the routed ECO draws there. runs/images/bsa_port_rf_via_release_1.0.png is the same view of release 1.0's
# GDS (commit 27f0d9c), drawn with RF_VIA=via4_5_216_96_2_1_250_58 and that build's DEF and GDS.
RF_VIA ?= bsa_rf_v45_216x72
.PHONY: pictures-rf-via
pictures-rf-via: $(FINAL_DEF_bsa_port)
	mkdir -p runs/images
	$(PYTHON) scripts/draw_rf_via.py --def $< --gds $(FINAL_DEF_bsa_port:.def=.gds) --via $(RF_VIA) \
	  --width 0.6 --height 0.4 --out runs/images/bsa_port_rf_via.png

.PHONY: pictures
pictures: pictures-bsa_port pictures-bsa_top pictures-rf-via

# SIGN-OFF OF EVERY LEVEL
# From the RTL to GDS at both levels, then one whole sign-off run a level, the partition first because the top's
# levels check reads its run, the hand-off views of both levels, and then the project's own checks on the routed
# layouts. Every step runs even after a failure, and the target fails if any did.
.PHONY: layouts signoff own-checks bump-sources
layouts:
	$(MAKE) final-bsa_port views-bsa_port
	$(MAKE) final-bsa_top

signoff: layouts
	status=0; \
	$(SIGNOFF) run $(RELEASE_CONFIG_bsa_port) -j $(JOBS) --out $(RELEASE_RUN_bsa_port) || status=1; \
	$(PYTHON) scripts/bump_sources.py --def $(FINAL_DEF_bsa_top) --toml signoff/bsa_top.common.toml --check \
	  || status=1; \
	$(SIGNOFF) run $(RELEASE_CONFIG_bsa_top) -j $(JOBS) --out $(RELEASE_RUN_bsa_top) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: check-routed-bsa_port check-routed-bsa_top scan-shift-bsa_port scan-shift-bsa_top four-state-bsa_top \
	flat-timing

# The floorplan, pin, layer and SLVT targets on the routed layouts.
define check_routed
.PHONY: check-routed-$(1)
check-routed-$(1): $$(FINAL_DEF_$(1))
	. $$(call pnr_vars,$(1)) && $$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< \
	  --config flow/$(1)/config.mk --lef $$$$SC_LEF $$$$ADDITIONAL_LEFS
endef
$(foreach level,bsa_port bsa_top,$(eval $(call check_routed,$(level))))

# The feed points under the bumps, written into the top's sign-off settings. Both releases share the top's layout.
bump-sources: build/bsa_top/final/bsa_top.def
	$(PYTHON) scripts/bump_sources.py --def $< --toml signoff/bsa_top.common.toml

# PROBE OF THE PARTITION'S WIRING OVER ITS REGISTER FILES
# The partition's own sign-off judges the wiring over a register file against the register file's LEF pins, which
# hide what lies on them. A level above holds the register file as the empty cell of the GDS. This probe cuts the
# partition's GDS down to the twelve footprints (0.5 um around each), runs the kit's deck on that alone, and fails
# on any marker that touches a footprint; markers wholly in the margin come from the cut.
PROBE_DIR  = build/probe/macro_regions
PROBE_ARGS = --def $(FINAL_DEF_bsa_port) --macro fakeregfile_64x64 --lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
.PHONY: probe-macro-regions
probe-macro-regions: $(FINAL_DEF_bsa_port)
	@mkdir -p $(PROBE_DIR)
	$(PYTHON) scripts/clip_macro_regions.py $(PROBE_ARGS) --gds $(FINAL_DEF_bsa_port:.def=.gds) \
	  --out $(PROBE_DIR)/bsa_port_macro_regions.gds > $(PROBE_DIR)/clip.log
	klayout -b -r $(KIT_DIR)/drc/asap7.lydrc -rd in_gds=$(abspath $(PROBE_DIR))/bsa_port_macro_regions.gds \
	  -rd report_file=$(abspath $(PROBE_DIR))/markers.lyrdb > $(PROBE_DIR)/deck.log 2>&1
	$(PYTHON) scripts/clip_macro_regions.py $(PROBE_ARGS) --markers $(PROBE_DIR)/markers.lyrdb

# HAND-OFF
# What the chip takes of each level, in build/handoff/LEVEL with its manifest. The router's sessions are in
# tools/handoff.mk.
HANDOFF_RUN_bsa_port ?= $(RELEASE_RUN_bsa_port)
HANDOFF_RUN_bsa_top  ?= $(RELEASE_RUN_bsa_top)
HANDOFF_RULES        ?= $(KIT_DIR)/rcx_patterns.rules

handoff_recorded = $(1).def=$(FINAL_DEF_$(1)) $(1).gds=$(FINAL_DEF_$(1):.def=.gds) \
	$(foreach mode,func shift,$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)
# The top's run also recorded the partition's GDS and the views that the top was built and timed with.
handoff_recorded_bsa_top = ../bsa_port/bsa_port.gds=$(FINAL_DEF_bsa_port:.def=.gds) \
	$(foreach view,bsa_port.lef bsa_port_slow.lib bsa_port_typ.lib bsa_port_fast.lib,../bsa_port/$(view)=$(RELEASE_PORT_VIEWS)/$(view))

# The top's manifest compares the partition's hand-off with the top's run, so the partition goes first. The levels
# never run side by side, which keeps the router to HANDOFF_THREADS.
handoff_after_bsa_top := handoff-bsa_port .WAIT

.PHONY: handoff handoff-bsa_port handoff-bsa_top
handoff: handoff-bsa_port handoff-bsa_top

handoff_results = $(patsubst $(CURDIR)/%,%,$(call release_results,$(1)))

define handoff_level
handoff-$(1): $(handoff_after_$(1)) handoff-views-$(1)
	cp $(FINAL_DEF_$(1):.def=.gds) $(FINAL_DEF_$(1)) $(HANDOFF_DIR)/$(1)/
	cp $(HANDOFF_DIR)/$(1)/logs/$(1).spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_DIR)/$(1)/
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_DIR)/$(1)/$(1).def --out $(HANDOFF_DIR)/$(1)/$(1).pins.tsv
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --dir $(HANDOFF_DIR)/$(1) --run $(HANDOFF_RUN_$(1)) \
	  --rules $(HANDOFF_RULES) --spef $(1).spef --out $(HANDOFF_DIR)/$(1)/MANIFEST.txt \
	  --made-from "router database=$(handoff_results)/6_final.odb" "final DEF=$(FINAL_DEF_$(1))" \
	  --recorded $(call handoff_recorded,$(1)) $(handoff_recorded_$(1)) --start $(RELEASE_START_$(1))
endef
$(foreach level,bsa_port bsa_top,$(eval $(call handoff_level,$(level))))
