# Book appliance build and test

BUILD := build
export TMPDIR := /tmp

RTL := $(wildcard rtl/common/*.v rtl/engine/*.v rtl/feed/*.v rtl/output/*.v \
                  rtl/arbiter/*.v rtl/builder/*.v rtl/bridge/*.v rtl/top/*.v)

.PHONY: ci lint docs xcheck pins model-test engine-short engine-full top-short top-full top-tick \
        synth pack coverage netlist-smoke faults bridge arbiter model load-study ooc pnr release clean \
        check-selftest gray-proof arbiter-cycles faults-equiv engine-successor fifo interface-ports \
        interface-registers zero-wait-proof builder-latency

# continuous integration
ci:
	scripts/ci_tests.sh

# lint every RTL file
lint:
	scripts/lint.sh

# parse every document
docs:
	python3 scripts/check_docs.py

# four-state check of the card's outputs after reset
xcheck:
	$(MAKE) -C tests/top xcheck

# port tables of the interface document against the elaborated card
interface-ports: $(BUILD)/interface/hier.json
	python3 scripts/check_interface_ports.py $(BUILD)/interface/hier.json

# register tables of the interface document against a sweep of the card
REGISTER_SWEEP := $(BUILD)/top_tb/register_sweep.txt

interface-registers:
	rm -f $(REGISTER_SWEEP)
	$(MAKE) -C tests/top short CASE=register_sweep SWEEP=$(abspath $(REGISTER_SWEEP))
	python3 scripts/check_interface_registers.py $(REGISTER_SWEEP)

# Only the port lists are kept, so the cell libraries, processes, cells and
# inner wires are deleted before the design is written.
$(BUILD)/interface/hier.json: $(RTL) rtl/engine/hash_matrix.vh
	mkdir -p $(BUILD)/interface
	yosys -q -l $(BUILD)/interface/yosys.log -p " \
	    read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	    read_verilog -Irtl/engine $(RTL); \
	    hierarchy -check -top top; \
	    delete =A:blackbox =A:whitebox; \
	    delete */c:* */p:* */m:*; \
	    delete */w:* */x:* %d; \
	    write_json $@.tmp"
	mv $@.tmp $@

# check the pin plan against the package tables
pins:
	python3 scripts/check_pins.py constraints/card.lpf rtl/top/top.v

# the netlist and document checks on their hand-written cases
check-selftest: $(BUILD)/interface/hier.json
	scripts/check_selftest.sh

# model unit tests
model-test:
	$(MAKE) -C model test

# engine testbench
engine-short:
	$(MAKE) -C tests/engine short

engine-full:
	$(MAKE) -C tests/engine full

engine-successor:
	$(MAKE) -C tests/engine successor

# cycle counts of the line arbiter's ports
arbiter-cycles:
	$(MAKE) -C tests/arbiter cycles

# host bridge testbench, crossing proof and planted faults
bridge:
	$(MAKE) -C tests/bridge run formal faults

# line arbiter testbench
arbiter:
	$(MAKE) -C tests/arbiter run

# frame FIFO across resets of either side, both clock ratios
fifo:
	$(MAKE) -s -C tests/fifo run

# every Gray synchronizer input changes by at most one bit per source clock
gray-proof:
	scripts/gray_proof.sh

# no side leaves its hold with a copy of the other pointer from before a clear
zero-wait-proof:
	scripts/zero_wait_proof.sh

# commit of a one-record frame against the builder's latency budget
builder-latency:
	$(MAKE) -C tests/builder latency

# top-level testbench
top-short:
	$(MAKE) -C tests/top short

top-full:
	$(MAKE) -C tests/top full

# leave against a link return with a 20-cycle IGMP tick
top-tick:
	$(MAKE) -C tests/top tick

# whole-design synthesis and packing
synth: $(BUILD)/synth/top.json

$(BUILD)/synth/top.json: $(RTL) flow/synth.sh
	flow/synth.sh $(BUILD)/synth

pack: $(BUILD)/synth/top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/synth/top.json \
	    --lpf constraints/card.lpf --pack-only --log $(BUILD)/pack/nextpnr.log
	scripts/utilization.py $(BUILD)/pack/nextpnr.log

# line coverage of the top-level testbench, long form
coverage:
	$(MAKE) -C tests/top coverage
	python3 scripts/coverage_check.py $(BUILD)/top_tb/obj_coverage/summary.txt

# smoke case on the synthesized netlist of the card
netlist-smoke:
	$(MAKE) -C tests/top netlist-smoke

# planted faults
faults:
	python3 scripts/faults.py run tests/faults/table.csv

# formal equivalence of the faults listed as equivalent
faults-equiv:
	python3 scripts/faults.py equiv tests/faults/table.csv

# protocol models
model:
	formal/murphi/run.sh

# table-load study
load-study:
	$(MAKE) -C model load-study

# units out of context
ooc:
	scripts/ooc_all.sh

# full-size place and route, four seeds side by side, all named before any is
# placed; the committed seed gives the card's image
PNR_COMMITTED_SEED = 1
PNR_SEEDS = 1 2 3 4
pnr: $(BUILD)/synth/top.json
	scripts/pnr_seeds.sh $(PNR_COMMITTED_SEED) $(PNR_SEEDS)

# release: every full-size result from committed files, long runs side by side
release:
	scripts/release.sh

clean:
	rm -rf $(BUILD)/*
