FLOW_DIR := $(BUILD)/flow
RTL_FILES = $(sort $(shell find rtl -name '*.sv' -o -name '*.svh'))
SEEDS := 1 2 3 4
COMMITTED_SEED := 2
FLOORPLAN ?= lanes
PNR_DIR = $(FLOW_DIR)/$(FLOORPLAN)

.PHONY: pins-check flow-check lint synth pack unit-cells pnr floorplan-check

flow-check:
	python3 flow/check_flow.py

pins-check:
	@mkdir -p $(FLOW_DIR)/pins
	python3 flow/pins.py --lpf $(FLOW_DIR)/pins/renderer.lpf --table $(FLOW_DIR)/pins/pins.txt
	diff -u flow/renderer.lpf $(FLOW_DIR)/pins/renderer.lpf
	diff -u doc/pins.txt $(FLOW_DIR)/pins/pins.txt
	python3 flow/check_lpf.py flow/renderer.lpf rtl/top/renderer_top.sv

lint:
	@mkdir -p $(FLOW_DIR)/lint
	verilator --lint-only -Wall -Wno-MULTITOP --top-module renderer_top -DSYNTHESIS \
	    $(addprefix -I,$(sort $(dir $(RTL_FILES)))) $(filter %.sv,$(RTL_FILES)) tb/prims/*.v
	iverilog -g2012 -DSYNTHESIS -s renderer_top -o $(FLOW_DIR)/lint/renderer.vvp \
	    $(addprefix -I,$(sort $(dir $(RTL_FILES)))) $(filter %.sv,$(RTL_FILES)) tb/prims/*.v
	yosys -q -p "read_verilog -lib +/ecp5/cells_io.vh; read_slang -D SYNTHESIS -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(addprefix -I ,$(sort $(dir $(RTL_FILES)))) $(filter %.sv,$(RTL_FILES)) --top renderer_top"

$(FLOW_DIR)/renderer_top.json: $(RTL_FILES) flow/synth.sh
	python3 scripts/stage.py $(FLOW_DIR)/synth.stamp --inputs $(RTL_FILES) flow/synth.sh \
	    --outputs $@ -- flow/synth.sh $(FLOW_DIR) renderer_top

synth: $(FLOW_DIR)/renderer_top.json
	python3 flow/check_synth.py $(FLOW_DIR)/utilization.txt

# Both floorplans are checked against the packed design, so that a unit
# grown on another branch cannot overfill a region unseen until place and route.
pack: $(FLOW_DIR)/renderer_top.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf flow/renderer.lpf \
	    --pack-only --log $(FLOW_DIR)/pack.log
	python3 flow/check_pack.py $(FLOW_DIR)/pack.log
	for variant in files lanes; do \
	    FLOORPLAN=$$variant FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan_$$variant.txt \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf flow/renderer.lpf \
	        --run flow/floorplan.py --log $(FLOW_DIR)/floorplan_$$variant.log > /dev/null || exit 1; \
	    cat $(FLOW_DIR)/floorplan_$$variant.txt; \
	done

unit-cells: $(FLOW_DIR)/renderer_top.json
	UNIT_CELLS_REPORT=$(FLOW_DIR)/unit_cells.txt \
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf flow/renderer.lpf \
	    --run flow/unit_cells.py --log $(FLOW_DIR)/unit_cells.log --quiet > /dev/null
	cat $(FLOW_DIR)/unit_cells.txt

floorplan-check:
	@mkdir -p $(FLOW_DIR)
	python3 flow/floorplan.py tests/cases/floorplan/fits.json
	! python3 flow/floorplan.py tests/cases/floorplan/overfull.json > $(FLOW_DIR)/floorplan_overfull.log
	grep -q "over-full lane0_region + lane1_region + dispatch_region" $(FLOW_DIR)/floorplan_overfull.log

pnr: $(FLOW_DIR)/renderer_top.json
	@mkdir -p $(PNR_DIR)
	git rev-parse --short HEAD > $(PNR_DIR)/commit
	git status --porcelain --untracked-files=no >> $(PNR_DIR)/commit
	for seed in $(SEEDS); do \
	    python3 scripts/stage.py $(PNR_DIR)/seed$$seed/pnr.stamp \
	        --inputs $< flow/renderer.lpf flow/pnr.sh flow/floorplan.py \
	        --outputs $(PNR_DIR)/seed$$seed/renderer.bit \
	        -- flow/pnr.sh $< $(PNR_DIR)/seed$$seed $$seed $(FLOORPLAN) & \
	done; wait
	python3 flow/timing_summary.py --committed $(COMMITTED_SEED) $(addprefix $(PNR_DIR)/seed,$(SEEDS))

CI_CHECKS += pins-check flow-check floorplan-check lint synth pack
FULL_RUNS += pnr unit-cells
