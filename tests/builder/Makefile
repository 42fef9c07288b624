# Builder latency bench of the card

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
HERE := $(ROOT)/tests/builder
BUILD := $(ROOT)/build/builder_latency

LEVELS ?= 6
# extra vvp arguments, for example +budget=30
PLUSARGS ?=

# RTL_DIR can point at another tree, for a before-and-after comparison
RTL_DIR ?= $(ROOT)/rtl
RTL := $(filter-out $(RTL_DIR)/top/top.v, \
         $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/engine/*.v $(RTL_DIR)/feed/*.v \
                    $(RTL_DIR)/output/*.v $(RTL_DIR)/arbiter/*.v $(RTL_DIR)/builder/*.v \
                    $(RTL_DIR)/bridge/*.v $(RTL_DIR)/top/*.v))

.PHONY: latency

latency:
	@test -n "$(RTL)" || { echo "builder latency: no RTL in $(RTL_DIR)"; exit 1; }
	mkdir -p $(BUILD)
	iverilog -g2005 -P tb_builder_latency.LEVELS=$(LEVELS) -I$(RTL_DIR)/engine -s tb_builder_latency \
	    -o $(BUILD)/tb_levels$(LEVELS).vvp $(HERE)/tb_builder_latency.v $(RTL)
	vvp -n $(BUILD)/tb_levels$(LEVELS).vvp $(PLUSARGS) | tee $(BUILD)/run_levels$(LEVELS).log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/run_levels$(LEVELS).log
