SIGNOFF_DIR = $(BUILD)/signoff/$(FLOORPLAN)
OSCILLATOR_MHZ := 50
OSCILLATOR_PPM := 100
RUNS_DIR := runs

.PHONY: signoff signoff-selftest runs-check

# Every step runs on every seed even after a failure, so that the record
# lists all of them, and the target fails at the end.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for seed in $(SEEDS); do \
	    run=$(PNR_DIR)/seed$$seed; out=$(SIGNOFF_DIR)/seed$$seed; mkdir -p $$out; \
	    python3 flow/cdc_report.py --netlist $$run/routed.json --report $$run/report.json --rtl rtl \
	        --label "seed $$seed" --out $$out/crossings.md --summary $$out/crossings_summary.md \
	        > $$out/cdc.log 2>&1; echo $$? > $$out/cdc.rc; \
	    python3 flow/io_budget.py --netlist $$run/routed.json --report $$run/report.json \
	        --input-mhz $(OSCILLATOR_MHZ) --out $$out/budget.md > $$out/io.log 2>&1; echo $$? > $$out/io.rc; \
	    python3 flow/pll_check.py --config $$run/renderer.config --plan doc/clocks.rst \
	        --input-mhz $(OSCILLATOR_MHZ) --ppm $(OSCILLATOR_PPM) --out $$out/pll.md \
	        > $$out/pll.log 2>&1; echo $$? > $$out/pll.rc; \
	    python3 flow/dsp_check.py --synth $(FLOW_DIR)/renderer_top.json --netlist $$run/routed.json \
	        --out $$out/dsp.md > $$out/dsp.log 2>&1; echo $$? > $$out/dsp.rc; \
	    python3 flow/placement_png.py $$run/placement.svg $$run/routed.json $$out/placement.png \
	        --regions $$run/floorplan.txt > $$out/png.log 2>&1; \
	    echo $$? > $$out/png.rc; \
	done; \
	python3 flow/timing_summary.py --committed $(COMMITTED_SEED) --out $(SIGNOFF_DIR)/timing.md \
	    $(addprefix $(PNR_DIR)/seed,$(SEEDS)) > $(SIGNOFF_DIR)/timing.log 2>&1; \
	echo $$? > $(SIGNOFF_DIR)/timing.rc; \
	python3 flow/signoff_record.py --dir $(SIGNOFF_DIR) --flow $(PNR_DIR) --build $(BUILD) \
	    --seeds $(SEEDS) --committed $(COMMITTED_SEED) --floorplan $(FLOORPLAN) \
	    --command "make signoff FLOORPLAN=$(FLOORPLAN)" --runs $(RUNS_DIR) || status=1; \
	exit $$status

signoff-selftest:
	flow/signoff_selftest.sh $(SIGNOFF_DIR)/selftest

# Records name files in the repository or the build folder, never a path of
# the machine that made them.
runs-check:
	@mkdir -p $(SIGNOFF_DIR)
	python3 flow/check_records.py $(RUNS_DIR)
	! python3 flow/check_records.py tests/cases/records/absolute_path.md > $(SIGNOFF_DIR)/runs_check_bad.log
	grep -q "absolute path .*/scratch/renderer/build/signoff/seed1/io.log" $(SIGNOFF_DIR)/runs_check_bad.log

CI_CHECKS += signoff-selftest runs-check
FULL_RUNS += signoff
