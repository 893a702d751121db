LAYPNR  ?= laypnr
PYTHON  ?= python3
KIT_DIR ?= build/kit/asap7

# FLAT TIMING
# The top with every routed partition copy flattened in, from the two levels' sign-off runs, one laypnr session per
# mode and corner. {corner} stands for SS or FF.
FLAT_TOP_RUN      ?= $(RELEASE_RUN_bsa_top)
FLAT_PORT_RUN     ?= $(RELEASE_RUN_bsa_port)
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_PORT_NETLIST ?= $(FLAT_PORT_RUN)/layout/final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RUN)/parasitics/{corner}.spef
FLAT_PORT_SPEF    ?= $(FLAT_PORT_RUN)/parasitics/{corner}.spef
FLAT_PARTITIONS   ?= u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
FLAT_MACRO        ?= fakeregfile_64x64
FLAT_ARRIVALS     ?= clk_smp:top,partitions,macros clk_cfg:top
FLAT_MODES        ?= func shift
FLAT_SDC_func     ?= constraints/bsa_top.func.sdc constraints/bsa_top.flat.sdc
FLAT_SDC_shift    ?= constraints/bsa_top.shift.sdc constraints/bsa_top.flat.sdc
FLAT_CORNERS      ?= SS FF
FLAT_DIR          ?= build/flat_timing
FLAT_THREADS      ?= 4
FLAT_TIMEOUT_S    ?= 900
FLAT_PATHS        ?= 3

# Every threshold the kit has, since a netlist cell missing from Liberty would be linked as an empty box
FLAT_VTS     ?= LVT SLVT RVT
FLAT_LIB_DIR ?= $(KIT_DIR)/lib/NLDM
FLAT_LIBS    ?= $(foreach vt,$(FLAT_VTS),$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_{corner}_nldm_211120.lib.gz \
	INVBUF_$(vt)_{corner}_nldm_220122.lib.gz OA_$(vt)_{corner}_nldm_211120.lib.gz \
	SEQ_$(vt)_{corner}_nldm_220123.lib SIMPLE_$(vt)_{corner}_nldm_211120.lib.gz)) \
	$(FLAT_LIB_DIR)/fakeregfile_64x64_{corner}.lib

# laypnr's own lines that carry no result. LPN-0068 says that the design was linked from Liberty without LEF, which
# is all that timing needs.
FLAT_QUIET := '^generated-by:\slaypnr\s' '^\[INFO\sORD-0030\]\sUsing\s[0-9]+\sthread' \
	'^(read|wrote)\s\S+\s(sha256=[0-9a-f]+\s)?generated-by:\s' '^\[WARNING\sLPN-0068\]\sNo\sLEF\shas\sbeen\sread'

.PHONY: flat-timing
flat-timing: $(KIT_READY)
	$(PYTHON) scripts/flat_timing.py --out $(FLAT_DIR) \
	  --run "$(LAYPNR) -exit -no_init -threads $(FLAT_THREADS) $(abspath scripts/flat_timing.tcl)" \
	  --top-netlist $(FLAT_TOP_NETLIST) --port-netlist $(FLAT_PORT_NETLIST) \
	  --top-spef $(FLAT_TOP_SPEF) --port-spef $(FLAT_PORT_SPEF) --libs $(FLAT_LIBS) \
	  $(foreach mode,$(FLAT_MODES),--mode $(mode) $(FLAT_SDC_$(mode))) --corners $(FLAT_CORNERS) \
	  --partitions $(FLAT_PARTITIONS) --macro-cell $(FLAT_MACRO) --arrivals $(FLAT_ARRIVALS) \
	  --paths $(FLAT_PATHS) --timeout $(FLAT_TIMEOUT_S) \
	  $(addprefix --accept ,$(FLAT_QUIET))

# TIMING SURVEY
# The release's routed layouts timed with the 0.90 ns grade's constraints against the released ones, by path class,
# at each level and flat, on the sign-off's extraction, with a what-if of SLVT swaps on the ends under
# SURVEY_MARGIN_PS. One laypnr session per level, corner and pass.
SURVEY_DIR       ?= build/g900_survey
SURVEY_MARGIN_PS ?= 20
SURVEY_THREADS   ?= 4
SURVEY_LEFS      ?= $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef

.PHONY: g900-survey
g900-survey: $(KIT_READY)
	/usr/bin/time -f "timing survey: %e s, %M kB" $(PYTHON) scripts/timing_survey.py --out $(SURVEY_DIR) \
	  --run "$(LAYPNR) -exit -no_init -threads $(SURVEY_THREADS) $(abspath scripts/timing_survey.tcl)" --jobs 2 \
	  --libs $(FLAT_LIBS) --lefs $(SURVEY_LEFS) --top-lefs $(RELEASE_PORT_VIEWS)/bsa_port.lef \
	  --views SS=$(RELEASE_PORT_VIEWS)/bsa_port_slow.lib FF=$(RELEASE_PORT_VIEWS)/bsa_port_fast.lib \
	  TT=$(RELEASE_PORT_VIEWS)/bsa_port_typ.lib \
	  --port-def $(FLAT_PORT_RUN)/layout/final.def --top-def $(FLAT_TOP_RUN)/layout/final.def \
	  --port-netlist $(FLAT_PORT_NETLIST) --top-netlist $(FLAT_TOP_NETLIST) \
	  --port-spef $(FLAT_PORT_SPEF) --top-spef $(FLAT_TOP_SPEF) --partitions $(FLAT_PARTITIONS) \
	  --constraints g900 constraints/bsa_port.g900.func.sdc constraints/bsa_top.g900.func.sdc \
	  --constraints release constraints/bsa_port.func.sdc constraints/bsa_top.func.sdc \
	  --flat-sdc constraints/bsa_top.flat.sdc --whatif $(SURVEY_MARGIN_PS)
