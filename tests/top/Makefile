# Card top-level testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HERE := $(ROOT)/tests/top
BUILD := $(ROOT)/build/top_tb
export TMPDIR := /tmp

LEVELS ?= 6
SEED ?= 1
JOBS ?= 2
CASE ?=
FINDINGS ?= $(ROOT)/build/top_findings.md
SWEEP ?= $(BUILD)/register_sweep.txt

# RTL_DIR and OBJ (TICK_OBJ for the short tick) can point at a copy, for a
# planted fault
RTL_DIR ?= $(ROOT)/rtl
MODEL_DIR ?= $(ROOT)/model
OBJ ?= $(BUILD)/obj_levels$(LEVELS)
TICK_CYCLES ?= 20
TICK_OBJ ?= $(BUILD)/obj_tick$(TICK_CYCLES)_levels$(LEVELS)
TICK_FINDINGS ?= $(ROOT)/build/top_tick_findings.md

RTL := $(filter-out $(RTL_DIR)/top/top.v, \
         $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/engine/*.v $(RTL_DIR)/feed/*.v \
                    $(RTL_DIR)/output/*.v $(RTL_DIR)/arbiter/*.v $(RTL_DIR)/builder/*.v \
                    $(RTL_DIR)/bridge/*.v $(RTL_DIR)/top/*.v))
MODEL := $(MODEL_DIR)/engine_model.cpp $(MODEL_DIR)/arbiter_model.cpp $(MODEL_DIR)/formats.cpp
HEADERS := $(wildcard $(HERE)/*.h) $(wildcard $(MODEL_DIR)/*.h) $(wildcard $(RTL_DIR)/engine/*.vh)
CASE_ARG := $(if $(CASE),--case $(CASE))

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
    --top-module card --prefix Vcard \
    --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
CFLAGS := -std=c++17 -DLEVELS=$(LEVELS) -I$(MODEL_DIR) -I$(HERE)

BIN := $(OBJ)/Vcard

.PHONY: short full build tick coverage netlist netlist-smoke ram-modes xcheck clean

short: $(BIN)
	$(BIN) --short --seed $(SEED) --findings $(FINDINGS) --sweep $(SWEEP) $(CASE_ARG)

full: $(BIN)
	$(BIN) --full --seed $(SEED) --findings $(FINDINGS) --sweep $(SWEEP) $(CASE_ARG)

build: $(BIN)

$(BIN): $(RTL) $(MODEL) $(HEADERS) $(HERE)/tb_top.cpp $(HERE)/probes.vlt $(HERE)/Makefile
	@test -n "$(RTL)" || { echo "top testbench: no RTL in $(RTL_DIR)"; exit 1; }
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) -GLEVELS=$(LEVELS) -I$(RTL_DIR)/engine -CFLAGS "$(CFLAGS) -DRTL_PROBES" \
	    -Mdir $(OBJ) -o Vcard $(HERE)/probes.vlt $(RTL) $(HERE)/tb_top.cpp $(MODEL)

# The IGMP senders' millisecond tick shortened to TICK_CYCLES, so that the
# repeat 1,000 ticks after a link return comes within a short run.
TICK_BIN := $(TICK_OBJ)/Vcard

tick: $(TICK_BIN)
	$(TICK_BIN) --short --seed $(SEED) --findings $(TICK_FINDINGS) --case igmp_leave_link_return

$(TICK_BIN): $(RTL) $(MODEL) $(HEADERS) $(HERE)/tb_top.cpp $(HERE)/probes.vlt $(HERE)/Makefile
	@test -n "$(RTL)" || { echo "top testbench: no RTL in $(RTL_DIR)"; exit 1; }
	mkdir -p $(TICK_OBJ)
	verilator $(VERILATOR_FLAGS) -GLEVELS=$(LEVELS) -GIGMP_TICK_CYCLES=$(TICK_CYCLES) -I$(RTL_DIR)/engine \
	    -CFLAGS "$(CFLAGS) -DRTL_PROBES -DIGMP_TICK_CYCLES=$(TICK_CYCLES)" \
	    -Mdir $(TICK_OBJ) -o Vcard $(HERE)/probes.vlt $(RTL) $(HERE)/tb_top.cpp $(MODEL)

# line coverage of the RTL over the full form
COVERAGE_OBJ := $(BUILD)/obj_coverage

coverage: $(RTL) $(MODEL) $(HEADERS) $(HERE)/tb_top.cpp $(HERE)/probes.vlt
	mkdir -p $(COVERAGE_OBJ)
	rm -f $(COVERAGE_OBJ)/coverage.dat*
	verilator $(VERILATOR_FLAGS) -GLEVELS=$(LEVELS) --coverage-line -I$(RTL_DIR)/engine -CFLAGS "$(CFLAGS) -DRTL_PROBES" \
	    -Mdir $(COVERAGE_OBJ) -o Vcard $(HERE)/probes.vlt $(RTL) $(HERE)/tb_top.cpp $(MODEL)
	status=0; \
	$(COVERAGE_OBJ)/Vcard --full --seed $(SEED) --findings $(COVERAGE_OBJ)/findings.md \
	    --coverage $(COVERAGE_OBJ)/coverage.dat $(CASE_ARG) || status=$$?; \
	verilator_coverage --write $(COVERAGE_OBJ)/merged.dat $(COVERAGE_OBJ)/coverage.dat.*; \
	verilator_coverage --annotate $(COVERAGE_OBJ)/annotated $(COVERAGE_OBJ)/merged.dat \
	    | tee $(COVERAGE_OBJ)/summary.txt; \
	exit $$status

# gate-level netlist of card, and the smoke case on it
NETLIST ?= $(BUILD)/netlist/card_netlist.v
NETLIST_OBJ := $(BUILD)/obj_netlist
CELLS_DIR := $(shell yosys-config --datdir)/ecp5
SIM_MODELS := $(ROOT)/tests/sim_models

netlist: $(BUILD)/netlist/card_netlist.v

$(BUILD)/netlist/card_netlist.v: $(RTL)
	mkdir -p $(BUILD)/netlist
	yosys -q -l $(BUILD)/netlist/yosys.log -p "read_verilog -I$(RTL_DIR)/engine $(RTL); \
	    synth_ecp5 -nowidelut -top card; write_verilog -noattr $@"

# Yosys's DP16KD is a black box, so the project's model is read ahead of the
# library in place, and Verilator keeps the first of two modules of one name.
# The model is first run against Yosys's own mapping of every block RAM shape
# of the card, on every DP16KD configuration that the card's netlist holds.
RAM_MODES := $(BUILD)/ram_modes
DP16KD_MODEL ?= $(SIM_MODELS)/dp16kd.v
RAM_RTL := $(RTL_DIR)/engine/engine_sdp_ram.v $(RTL_DIR)/engine/engine_tdp_ram.v \
           $(RTL_DIR)/arbiter/instrument_map.v $(SIM_MODELS)/ram_modes.v

ram-modes: $(NETLIST)
	mkdir -p $(RAM_MODES)
	yosys -q -l $(RAM_MODES)/yosys.log -p "read_verilog $(RAM_RTL); \
	    synth_ecp5 -nowidelut -top ram_modes; rename ram_modes ram_modes_netlist; \
	    write_verilog -noattr $(RAM_MODES)/netlist.v"
	python3 $(SIM_MODELS)/dp16kd_modes.py $(NETLIST) $(RAM_MODES)/netlist.v
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -I$(CELLS_DIR) -Mdir $(RAM_MODES)/obj --top-module tb_ram_modes \
	    -o tb_ram_modes $(SIM_MODELS)/tb_ram_modes.v $(RAM_RTL) $(DP16KD_MODEL) \
	    $(CELLS_DIR)/cells_sim.v $(RAM_MODES)/netlist.v
	$(RAM_MODES)/obj/tb_ram_modes | tee $(RAM_MODES)/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(RAM_MODES)/run.log

# The receive capture runs first under Icarus against the pin timing, with
# the RTL model and with the cell models, after the eye-scan range of the
# budget. The netlist must hold one DELAYF per receive pin, each loading the
# default tap 39, and no DELAYG. A gate-level card compiles for a long time
# at -O2, so it is built at -O1.
CAPTURE := $(BUILD)/capture
RECEIVE_PINS := 20
CAPTURE_RTL := $(HERE)/xcheck/tb_capture.v $(RTL_DIR)/common/ddr_in.v $(RTL_DIR)/feed/rx_delay_control.v

netlist-smoke: $(NETLIST) ram-modes $(MODEL) $(HEADERS) $(HERE)/tb_top.cpp
	mkdir -p $(CAPTURE)
	python3 $(ROOT)/scripts/rx_eye_range.py | tee $(CAPTURE)/range.log
	@grep -Eq '^1 passed, 0 failed$$' $(CAPTURE)/range.log
	iverilog -g2005 -o $(CAPTURE)/rtl.vvp -s tb_capture $(CAPTURE_RTL)
	vvp -n $(CAPTURE)/rtl.vvp | tee $(CAPTURE)/rtl.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(CAPTURE)/rtl.log
	iverilog -g2005 -DSYNTHESIS -o $(CAPTURE)/cells.vvp -s tb_capture $(SIM_MODELS)/ecp5_io.v $(CAPTURE_RTL)
	vvp -n $(CAPTURE)/cells.vvp | tee $(CAPTURE)/cells.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(CAPTURE)/cells.log
	@cells=$$(grep -Ec '^ +DELAYF #\($$' $(NETLIST)); \
	loads=$$(grep -Ec "\.DEL_VALUE\((32'sd)?39\)" $(NETLIST)); \
	modes=$$(grep -c '\.DEL_MODE("USER_DEFINED")' $(NETLIST)); \
	fixed=$$(grep -Ec '^ +DELAYG' $(NETLIST)); \
	echo "netlist-smoke: $$cells DELAYF cells, $$modes user-defined, $$loads loading tap 39, $$fixed DELAYG, $(RECEIVE_PINS) receive pins"; \
	test "$$cells" -eq $(RECEIVE_PINS) && test "$$loads" -eq $(RECEIVE_PINS) && \
	    test "$$modes" -eq $(RECEIVE_PINS) && test "$$fixed" -eq 0
	verilator $(VERILATOR_FLAGS) -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY -Wno-MODDUP -Wno-TIMESCALEMOD \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	    -I$(CELLS_DIR) -CFLAGS "$(CFLAGS)" -Mdir $(NETLIST_OBJ) -o Vcard \
	    $(DP16KD_MODEL) $(CELLS_DIR)/cells_sim.v $(SIM_MODELS)/ecp5_io.v $(NETLIST) \
	    $(HERE)/tb_top.cpp $(MODEL)
	$(NETLIST_OBJ)/Vcard --short --seed $(SEED) --case smoke --findings $(NETLIST_OBJ)/findings.md

# four-state check of the control outputs after reset
xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2005 -o $(BUILD)/xcheck/tb_xcheck.vvp -I$(RTL_DIR)/engine -s tb_xcheck \
	    $(HERE)/xcheck/tb_xcheck.v $(RTL)
	vvp -n $(BUILD)/xcheck/tb_xcheck.vvp | tee $(BUILD)/xcheck/run.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/xcheck/run.log

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/xcheck
