# GATE-LEVEL SIMULATION OF THE ROUTED TOP
# The routed top runs with the routed partition's netlist in each of its eight places.
MACRO_MODELS ?= tb/models/fakeregfile_64x64.v
FINAL_NETLIST_bsa_top ?= build/bsa_top/final/bsa_top.v
FINAL_DEF_bsa_top ?= build/bsa_top/final/bsa_top.def
FINAL_NETLIST_bsa_port ?= build/bsa_port/final/bsa_port.v
FINAL_DEF_bsa_port ?= build/bsa_port/final/bsa_port.def
SIM_TIMEOUT_S ?= 3600

# SCAN SHIFT
# Chains 0 to 7 are traced through the partitions in the partition's own DEF.
SCAN_SHIFT_TOP_DIR ?= build/scan_shift_top

.PHONY: scan-shift-bsa_top
scan-shift-bsa_top:
	/usr/bin/time -f "scan shift of bsa_top: %e s, %M kB" python3 scripts/scan_shift.py \
	  --def $(FINAL_DEF_bsa_top) --netlist $(FINAL_NETLIST_bsa_top) \
	  --block $(FINAL_DEF_bsa_port) $(FINAL_NETLIST_bsa_port) \
	  --cells $(ASAP7_CELL_MODELS) --models $(MACRO_MODELS) --out $(SCAN_SHIFT_TOP_DIR) --timeout $(SIM_TIMEOUT_S) \
	  --simulate "$(POPPY) sim -f {files} --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) -nospecify \
	  --threads $(SCAN_SHIFT_THREADS)"

# FOUR-STATE RESET
# FOUR_STATE_PLUSARGS passes plusargs to the testbench, such as +hold_reset=1.
FOUR_STATE_SEED ?= 1
FOUR_STATE_THREADS ?= 4
FOUR_STATE_DIR ?= build/four_state
# The bench also holds the 32 lane frac outputs to 0.
FOUR_STATE_TB ?= tb/four_state_tb.sv
FOUR_STATE_FRAC_LANES ?= 32
FOUR_STATE_PLUSARGS ?=

.PHONY: four-state-bsa_top
four-state-bsa_top: $(FOUR_STATE_TB)
	/usr/bin/time -f "four-state run of bsa_top: %e s, %M kB" python3 scripts/four_state.py \
	  --netlist $(FINAL_NETLIST_bsa_top) --blocks $(FINAL_NETLIST_bsa_port) --testbench $(FOUR_STATE_TB) \
	  --frac-lanes $(FOUR_STATE_FRAC_LANES) \
	  --cells $(ASAP7_CELL_MODELS) --models $(MACRO_MODELS) --out $(FOUR_STATE_DIR) --timeout $(SIM_TIMEOUT_S) \
	  --simulate "$(POPPY) sim -f {files} --top four_state_tb --seed $(FOUR_STATE_SEED) -nospecify \
	  --threads $(FOUR_STATE_THREADS) $(FOUR_STATE_PLUSARGS)"

# REGISTER-FILE CLOCKS
# The partition's bench with bench/bsa_rf_clock_check.sv bound into each of its twelve register files, one run a
# case, as the design's description lists them.
RF_CLOCKS_DIR ?= build/rf_clocks
RF_CLOCKS_DESIGN ?= designs/bsa_port.json
RF_CLOCKS_THREADS ?= 2

.PHONY: rf-clocks-bsa_port
rf-clocks-bsa_port:
	/usr/bin/time -f "register-file clock check of bsa_port: %e s, %M kB" python3 scripts/rf_clocks.py \
	  --design $(RF_CLOCKS_DESIGN) --checker bench/bsa_rf_clock_check.sv --macros 12 --settle-ns 8 \
	  --cells $(ASAP7_CELL_MODELS) --models $(MACRO_MODELS) --out $(RF_CLOCKS_DIR) --timeout 600 \
	  --simulate "$(POPPY) sim -f {files} --top {top} --timescale 1ns/1ps --seed 1 --threads $(RF_CLOCKS_THREADS) \
	  {plusargs}"
