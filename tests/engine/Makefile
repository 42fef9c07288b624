# Book engine testbench

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/engine_tb

LEVELS ?= 6
SEED ?= 1

# RTL_DIR, MODEL_DIR and OBJ can point at copies, for a planted fault
RTL_DIR ?= $(ROOT)/rtl/engine
MODEL_DIR ?= $(ROOT)/model
OBJ ?= $(BUILD)/obj_levels$(LEVELS)
CASES ?= $(ROOT)/tests/cases/engine

# rated load per side, as the specification's Rated load section gives it
SPEC ?= $(ROOT)/doc/specification.rst
RATED_LOAD := $(shell sed -n 's/.*rated at \([0-9][0-9,]*\) live levels.*/\1/p' $(SPEC) 2>/dev/null | tr -d ,)

RTL := $(wildcard $(RTL_DIR)/*.v)
SOURCES := $(ROOT)/tests/engine/tb_engine.cpp $(MODEL_DIR)/engine_model.cpp
HEADERS := $(wildcard $(ROOT)/tests/engine/*.h $(RTL_DIR)/*.vh) $(MODEL_DIR)/engine_model.h \
           $(MODEL_DIR)/hash_matrix.h
BIN := $(OBJ)/Vbook_engine

.PHONY: short full build coverage successor clean

short: $(BIN)
	$(BIN) --short --seed $(SEED) --cases $(CASES)

full: $(BIN)
	$(BIN) --full --seed $(SEED) --cases $(CASES)

build: $(BIN)

$(BIN): $(RTL) $(SOURCES) $(HEADERS) $(ROOT)/tests/engine/Makefile $(SPEC)
	@test -n "$(RTL)" || { echo "engine testbench: no RTL in $(RTL_DIR)"; exit 1; }
	@echo "$(RATED_LOAD)" | grep -Eqx '[0-9]+' || { echo "engine testbench: no single rated load in $(SPEC)"; exit 1; }
	mkdir -p $(OBJ)
	rm -f $(OBJ)/tb_engine.o
	verilator --cc --exe --build -j 2 -Wno-fatal \
	    --top-module book_engine --prefix Vbook_engine --public-flat-rw \
	    -GLEVELS=$(LEVELS) -I$(RTL_DIR) --x-assign unique --x-initial unique \
	    -CFLAGS "-O2 -std=c++17 -DLEVELS=$(LEVELS) -DRATED_LOAD=$(RATED_LOAD) -I$(MODEL_DIR) -I$(ROOT)/tests/engine" \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	    -Mdir $(OBJ) -o Vbook_engine $(RTL) $(SOURCES)

# Successor scan in four-state logic. Verilator reads a bit outside a vector
# as zero and synthesis may read it as one, so only Icarus shows such a read.
SUCCESSOR_DIR ?= $(BUILD)/successor

successor:
	@test -n "$(RTL)" || { echo "successor test: no RTL in $(RTL_DIR)"; exit 1; }
	mkdir -p $(SUCCESSOR_DIR)
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -I$(RTL_DIR) \
	    -o $(SUCCESSOR_DIR)/tb_successor.vvp -s tb_successor $(ROOT)/tests/engine/tb_successor.v $(RTL)
	cd $(SUCCESSOR_DIR) && vvp -n tb_successor.vvp | tee run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(SUCCESSOR_DIR)/run.log

# line coverage of the engine RTL over the short form
COVERAGE_OBJ := $(BUILD)/obj_coverage

coverage: $(RTL) $(SOURCES) $(HEADERS) $(ROOT)/tests/engine/Makefile $(SPEC)
	@echo "$(RATED_LOAD)" | grep -Eqx '[0-9]+' || { echo "engine testbench: no single rated load in $(SPEC)"; exit 1; }
	mkdir -p $(COVERAGE_OBJ)
	verilator --cc --exe --build -j 2 -Wno-fatal --coverage-line \
	    --top-module book_engine --prefix Vbook_engine --public-flat-rw \
	    -GLEVELS=$(LEVELS) -I$(RTL_DIR) --x-assign unique --x-initial unique \
	    -CFLAGS "-O2 -std=c++17 -DLEVELS=$(LEVELS) -DRATED_LOAD=$(RATED_LOAD) -I$(MODEL_DIR) -I$(ROOT)/tests/engine" \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	    -Mdir $(COVERAGE_OBJ) -o Vbook_engine $(RTL) $(SOURCES)
	status=0; \
	$(COVERAGE_OBJ)/Vbook_engine --short --seed $(SEED) --cases $(CASES) \
	    --coverage $(COVERAGE_OBJ)/coverage.dat || status=$$?; \
	verilator_coverage --annotate $(COVERAGE_OBJ)/annotated $(COVERAGE_OBJ)/coverage.dat; \
	exit $$status

clean:
	rm -rf $(BUILD)/obj_levels* $(COVERAGE_OBJ)
