GATESYN ?= gatesyn
EQCHECK ?= eqcheck

KIT_DIR ?= build/kit/asap7
KIT_READY := $(KIT_DIR)/lib/NLDM/fakeregfile_64x64_SS.lib

SYNTH_VTS ?= L SL
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
EQCHECK_BUDGET_S ?= 3600
EQCHECK_RESET_CYCLES ?= 4

# LEVELS
LEVELS := bsa_port bsa_top

TOP_bsa_port ?= bsa_port
DESIGN_JSON_bsa_port ?= designs/bsa_port.json
SDC_bsa_port ?= constraints/bsa_port.func.sdc
CLOCKS_bsa_port := clk_smp
RESETS_bsa_port := rst_n

TOP_bsa_top ?= bsa_top
DESIGN_JSON_bsa_top ?= design.json
SDC_bsa_top ?= constraints/bsa_top.func.sdc
CLOCKS_bsa_top := clk_smp clk_cfg
RESETS_bsa_top := rst_smp_n rst_cfg_n
BLACKBOXES_bsa_top := bsa_port
# Views of the hardened partition, once the layout has written them
BLOCK_LIBS_bsa_top ?=
BLOCK_LEFS_bsa_top ?=

SCAN_OUTPUT := scan_out
EQCHECK_CONSTANTS := {scan_en: 0}

# SOURCES
# The design's JSON lists the RTL; until it is written, RTL_FILES stands in.
RTL_FILES ?= $(wildcard rtl/*.sv)
json_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value))' $(1) $(2))
rtl_of = $(if $(wildcard $(DESIGN_JSON_$(1))),$(call json_field,$(DESIGN_JSON_$(1)),files),$(RTL_FILES))
include_of = $(if $(wildcard $(DESIGN_JSON_$(1))),$(call json_field,$(DESIGN_JSON_$(1)),inc))

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]
yaml_low = {$(subst |, ,$(subst $(space),$(comma) ,$(foreach item,$(1),$(item):|0)))}

# KIT
.PHONY: kit
kit: $(KIT_READY)

$(KIT_READY): flow/kit/setup_platform.sh
	flow/kit/setup_platform.sh $(KIT_DIR)

# SYNTHESIS AND EQUIVALENCE
define level_rules
.PHONY: synth-$(1) eqcheck-$(1) equiv-placed-$(1)
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: $$(call rtl_of,$(1)) $$(wildcard $$(DESIGN_JSON_$(1))) $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) tools/synth.tcl \
                          $(KIT_READY)
	@mkdir -p build/$(1)/synth
	/usr/bin/time -f "synthesis of $(1): %e s, %M kB" -o build/$(1)/synth/time.txt $(GATESYN) tools/synth.tcl \
	  top $(TOP_$(1)) out build/$(1)/synth kit $(KIT_DIR) sdc $$(SDC_$(1)) \
	  vts "$(SYNTH_VTS)" threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) resets "$(RESETS_$(1))" \
	  blackboxes "$(BLACKBOXES_$(1))" block_libs "$(BLOCK_LIBS_$(1))" block_lefs "$(BLOCK_LEFS_$(1))" \
	  include "$$(call include_of,$(1))" files "$$(call rtl_of,$(1))" \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|Warning|ERROR" build/$(1)/synth/synth.log || true
	@cat build/$(1)/synth/time.txt build/$(1)/synth/cells.txt

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
eqcheck-$(1): build/$(1)/synth/$(1).v
	rm -rf build/$(1)/eqcheck && mkdir -p build/$(1)/eqcheck/in
	$(GATESYN) ref --top $(TOP_$(1)) $$(addprefix --lib ,$$(shell cat build/$(1)/synth/liberty.txt)) \
	  $$(addprefix --blackbox ,$(BLACKBOXES_$(1))) $$(addprefix -I ,$$(call include_of,$(1))) \
	  --remove-port $(SCAN_OUTPUT) --findings build/$(1)/eqcheck/in/ref.found \
	  -o build/$(1)/eqcheck/in/ref.v $$(call rtl_of,$(1))
	sed -E -e '/^module /,/\);/{s/\b$(SCAN_OUTPUT), //; s/, $(SCAN_OUTPUT)\b//}' \
	  -e 's/^(\s*)output (.*\b$(SCAN_OUTPUT);)/\1wire \2/' build/$(1)/synth/$(1).v > build/$(1)/eqcheck/in/netlist.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP_$(1))'"; \
	  echo "verilog_design2_top: '$(TOP_$(1))'"; \
	  echo "liberty_files: [$$$$(realpath $$$$(cat build/$(1)/synth/liberty.txt) | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$(CLOCKS_$(1)))"; \
	  $$(if $$(word 2,$(CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "reset: $$(call yaml_low,$(RESETS_$(1)))"; \
	  echo "reset_cycles: $(EQCHECK_RESET_CYCLES)"; \
	  echo "constants: $(EQCHECK_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > build/$(1)/eqcheck/job.yaml
	cd $$$$(realpath build/$(1)/eqcheck) && /usr/bin/time -f "eqcheck of $(1): %e s, %M kB" $(EQCHECK) --config job.yaml

# The placed netlist holds the scan flops and chains, which are compared with scan_en held low.
equiv-placed-$(1): build/$(1)/placed.v build/$(1)/synth/$(1).v
	rm -rf build/$(1)/eqcheck_placed && mkdir -p build/$(1)/eqcheck_placed/in
	$(GATESYN) ref --top $(TOP_$(1)) $$(addprefix --lib ,$$(shell cat build/$(1)/synth/liberty.txt)) \
	  $$(addprefix --blackbox ,$(BLACKBOXES_$(1))) $$(addprefix -I ,$$(call include_of,$(1))) \
	  --remove-port $(SCAN_OUTPUT) --findings build/$(1)/eqcheck_placed/in/ref.found \
	  -o build/$(1)/eqcheck_placed/in/ref.v $$(call rtl_of,$(1))
	sed -E -e '/^module /,/\);/{s/\b$(SCAN_OUTPUT), //; s/, $(SCAN_OUTPUT)\b//; /^\s*$(SCAN_OUTPUT),\s*$$$$/d}' \
	  -e 's/^(\s*)output (.*\b$(SCAN_OUTPUT);)/\1wire \2/' build/$(1)/placed.v > build/$(1)/eqcheck_placed/in/netlist.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck_placed/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP_$(1))'"; \
	  echo "verilog_design2_top: '$(TOP_$(1))'"; \
	  echo "liberty_files: [$$$$(realpath $$$$(cat build/$(1)/synth/liberty.txt) | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $$(call yaml_list,$(CLOCKS_$(1)))"; \
	  $$(if $$(word 2,$(CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "reset: $$(call yaml_low,$(RESETS_$(1)))"; \
	  echo "reset_cycles: $(EQCHECK_RESET_CYCLES)"; \
	  echo "constants: $(EQCHECK_CONSTANTS)"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'" ) > build/$(1)/eqcheck_placed/job.yaml
	cd $$$$(realpath build/$(1)/eqcheck_placed) && /usr/bin/time -f "eqcheck of $(1): %e s, %M kB" $(EQCHECK) --config job.yaml
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: synth eqcheck
synth: $(addprefix synth-,$(LEVELS))
eqcheck: $(addprefix eqcheck-,$(LEVELS))

# SCAN SHIFT
# The routed partition's chains, traced in its DEF, shifted through its netlist in the simulator.
POPPY ?= poppy
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_DIR ?= build/bsa_port/scan_shift
SCAN_SHIFT_NETLIST ?= $(FINAL_NETLIST_bsa_port)
SCAN_SHIFT_DEF ?= $(FINAL_DEF_bsa_port)
ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: scan-shift-bsa_port
scan-shift-bsa_port:
	python3 scripts/scan_shift.py --def $(SCAN_SHIFT_DEF) --netlist $(SCAN_SHIFT_NETLIST) \
	  --cells $(ASAP7_CELL_MODELS) --models tb/models/fakeregfile_64x64.v --out $(SCAN_SHIFT_DIR) \
	  --simulate "$(POPPY) sim -f {files} --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) -nospecify --threads $(SCAN_SHIFT_THREADS)"
