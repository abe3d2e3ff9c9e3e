TB_UNITS_BUILD := $(BUILD)/tbunits
TB_UNITS_TIMEOUT ?= 900
TB_UNITS_CXX ?= g++
VERILATOR_ROOT_DIR = $(shell verilator --getenv VERILATOR_ROOT)
TB_UNITS_CXXFLAGS = -std=c++17 -O2 -Wall -Imodel/include -Itb/units \
    -isystem $(VERILATOR_ROOT_DIR)/include -isystem $(VERILATOR_ROOT_DIR)/include/vltstd

# tb-units-coverage sets TB_COVERAGE, which builds everything again under
# coverage/ with line coverage and writes one data file per simulation.
TB_COVERAGE ?=
TB_UNITS_VERILATE_COVERAGE = $(if $(TB_COVERAGE),--coverage-line)
TB_UNITS_CXXFLAGS += $(if $(TB_COVERAGE),-DVM_COVERAGE=1)
TB_UNITS_RUN_COVERAGE = $(if $(TB_COVERAGE),--coverage $(TB_UNITS_BUILD)/data)

CI_CHECKS += tb-scan tb-distance tb-profile-blur tb-lane
.PHONY: tb-scan tb-distance tb-profile-blur tb-lane tb-units tb-units-plant tb-units-coverage

# VERILATED MODELS
# One library per unit and parameter set. Several can link into one testbench
# because each has its own class prefix. -O2 replaces the runtime's -Os.
# The lane testbench reads three lane signals, which lane.vlt makes public.
# --public-flat-rw would register every port of the eleven MULT18X18D models,
# and g++ then takes over half an hour on the symbol table.
# Warnings are left to the lint target, so that a planted fault that only
# draws a warning still reaches the simulation.
# $(1) prefix, $(2) top module, $(3) Verilator options, $(4) sources
define tb_units_model
$(TB_UNITS_BUILD)/$(1)/lib$(1).a: $(4) mk/tb_units.mk
	@rm -rf $(TB_UNITS_BUILD)/$(1) && mkdir -p $(TB_UNITS_BUILD)
	verilator --cc --build -j 1 --no-timing -Wno-fatal $(TB_UNITS_VERILATE_COVERAGE) --prefix $(1) --top-module $(2) $(3) -Irtl/lane \
	    --Mdir $(TB_UNITS_BUILD)/$(1) -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" $(4) \
	    > $(TB_UNITS_BUILD)/$(1).log 2>&1 || { tail -n 30 $(TB_UNITS_BUILD)/$(1).log; exit 1; }
endef

SCAN_SOURCES := $(sort $(wildcard rtl/lane/scan_*.sv))
DISTANCE_SOURCES := rtl/lane/distance_unit.sv rtl/lane/dist_column.sv rtl/lane/dist_row.sv \
    rtl/lane/dist_magnitude.sv rtl/lane/dist_sqrt_table.svh
LANE_SOURCES := $(sort $(wildcard rtl/lane/*.sv rtl/lane/*.svh))
MULTIPLIER_SOURCES := rtl/lane/dsp_multiply.sv tb/prims/MULT18X18D.v

$(eval $(call tb_units_model,Vscan_lane0,scan_converter,-GLANE=0,$(SCAN_SOURCES)))
$(eval $(call tb_units_model,Vscan_lane3,scan_converter,-GLANE=3,$(SCAN_SOURCES)))
$(eval $(call tb_units_model,Vscan_lane7,scan_converter,-GLANE=7,$(SCAN_SOURCES)))
$(eval $(call tb_units_model,Vdistance_unit,distance_unit,,$(filter %.sv,$(DISTANCE_SOURCES))))
$(eval $(call tb_units_model,Vprofile_unit,profile_unit,,rtl/lane/profile_unit.sv $(MULTIPLIER_SOURCES)))
$(eval $(call tb_units_model,Vblur_unit,blur_unit,,rtl/lane/blur_unit.sv rtl/lane/blur_kernel.sv $(MULTIPLIER_SOURCES)))
$(eval $(call tb_units_model,Vlane_lane5,lane,-GLANE=5,tb/units/lane.vlt $(filter %.sv,$(LANE_SOURCES)) tb/prims/MULT18X18D.v))

$(TB_UNITS_BUILD)/Vdistance_unit/libVdistance_unit.a: rtl/lane/dist_sqrt_table.svh
$(TB_UNITS_BUILD)/Vlane_lane5/libVlane_lane5.a: rtl/lane/dist_sqrt_table.svh

# TESTBENCHES
# $(1) testbench name, $(2) model prefixes
define tb_units_bench
$(TB_UNITS_BUILD)/$(1): tb/units/$(1).cpp tb/units/tb_support.hpp $(MODEL_LIBRARY) \
    $(foreach prefix,$(2),$(TB_UNITS_BUILD)/$(prefix)/lib$(prefix).a)
	$(TB_UNITS_CXX) $(TB_UNITS_CXXFLAGS) $(foreach prefix,$(2),-I$(TB_UNITS_BUILD)/$(prefix)) $$< \
	    $(foreach prefix,$(2),$(TB_UNITS_BUILD)/$(prefix)/lib$(prefix).a) \
	    $(TB_UNITS_BUILD)/$(firstword $(2))/libverilated.a $(MODEL_LIBRARY) -pthread -o $$@
endef

$(eval $(call tb_units_bench,tb_scan,Vscan_lane0 Vscan_lane3 Vscan_lane7))
$(eval $(call tb_units_bench,tb_distance,Vdistance_unit))
$(eval $(call tb_units_bench,tb_profile_blur,Vprofile_unit Vblur_unit))
$(eval $(call tb_units_bench,tb_lane,Vlane_lane5))

# A testbench that crashes or runs out of time fails like one that finds a
# mismatch, and says so after its own last line.
# $(1) target, $(2) testbench name
define tb_units_run
$(1): $(TB_UNITS_BUILD)/$(2)
	@status=0; timeout $(TB_UNITS_TIMEOUT) $(TB_UNITS_BUILD)/$(2) --cases tests/cases $$(TB_UNITS_RUN_COVERAGE) $$(TB_ARGS) \
	    || status=$$$$?; \
	if [ $$$$status -gt 1 ]; then echo "$(1): exit status $$$$status (crash or time-out)"; fi; \
	exit $$$$status
endef

$(eval $(call tb_units_run,tb-scan,tb_scan))
$(eval $(call tb_units_run,tb-distance,tb_distance))
$(eval $(call tb_units_run,tb-profile-blur,tb_profile_blur))
$(eval $(call tb_units_run,tb-lane,tb_lane))

tb-units: tb-scan tb-distance tb-profile-blur tb-lane

# Every testbench must fail when a fault is planted in its own expected values
# or, for the lane, in the free count that it reports.
tb-units-plant: $(addprefix $(TB_UNITS_BUILD)/,tb_scan tb_distance tb_profile_blur tb_lane)
	@status=0; \
	for run in "tb_scan --only contacts --plant expected" "tb_distance --only jog --plant expected" \
	    "tb_profile_blur --only identity --plant expected" "tb_lane --only contacts --plant expected" \
	    "tb_lane --only contacts --plant free"; do \
	  set -- $$run; bench=$$1; shift; \
	  if timeout $(TB_UNITS_TIMEOUT) $(TB_UNITS_BUILD)/$$bench --cases tests/cases "$$@" \
	      > $(TB_UNITS_BUILD)/plant-$$bench-$$4.log 2>&1; then \
	    echo "tb-units-plant: $$run passed, the planted fault was not seen"; status=1; \
	  else \
	    echo "tb-units-plant: $$run failed as it must: $$(grep -m 1 '^FAIL' $(TB_UNITS_BUILD)/plant-$$bench-$$4.log)"; \
	  fi; \
	done; \
	exit $$status

# Line coverage of rtl/lane by the four testbenches, per file, outside CI.
tb-units-coverage:
	rm -rf $(TB_UNITS_BUILD)/coverage && mkdir -p $(TB_UNITS_BUILD)/coverage/data
	$(MAKE) --no-print-directory TB_UNITS_BUILD=$(TB_UNITS_BUILD)/coverage TB_COVERAGE=1 \
	    tb-scan tb-distance tb-profile-blur tb-lane > $(TB_UNITS_BUILD)/coverage.log 2>&1 || \
	    { grep -E "passed|FAIL" $(TB_UNITS_BUILD)/coverage.log; exit 1; }
	verilator_coverage --write-info $(TB_UNITS_BUILD)/coverage/lane.info $(TB_UNITS_BUILD)/coverage/data/*.dat
	verilator_coverage --annotate $(TB_UNITS_BUILD)/coverage/annotated --annotate-min 1 \
	    $(TB_UNITS_BUILD)/coverage/data/*.dat
	python3 tb/units/coverage_summary.py $(TB_UNITS_BUILD)/coverage/lane.info

# MULTIPLIER MODEL
# The MULT18X18D model is checked in four register configurations in both
# simulators. The check must then fail on three copies of the model: one with
# the output register bypassed, one that ignores the register enables and one
# with bit 8 of the product inverted.
MULT_BUILD := $(TB_UNITS_BUILD)/mult

CI_CHECKS += tb-mult
.PHONY: tb-mult

$(MULT_BUILD)/selftest.vvp: tb/units/mult_selftest.sv tb/prims/MULT18X18D.v
	@mkdir -p $(MULT_BUILD)
	iverilog -g2012 -o $@ -s mult_selftest $^

$(MULT_BUILD)/obj/Vmult_selftest: tb/units/mult_selftest.sv tb/prims/MULT18X18D.v
	@mkdir -p $(MULT_BUILD)
	verilator --binary --timing --top-module mult_selftest -Wno-fatal -Wno-lint -Wno-style --build-jobs 1 \
	    --Mdir $(MULT_BUILD)/obj $^ > $(MULT_BUILD)/build.log 2>&1 || { tail -n 30 $(MULT_BUILD)/build.log; exit 1; }

tb-mult: $(MULT_BUILD)/selftest.vvp $(MULT_BUILD)/obj/Vmult_selftest
	vvp -n $(MULT_BUILD)/selftest.vvp > $(MULT_BUILD)/icarus.log 2>&1; status=$$?; grep '^mult_selftest:' $(MULT_BUILD)/icarus.log; \
	    test $$status -eq 0 && grep -q '^mult_selftest: [0-9]* checks, 0 errors$$' $(MULT_BUILD)/icarus.log
	$(MULT_BUILD)/obj/Vmult_selftest > $(MULT_BUILD)/verilator.log 2>&1; status=$$?; grep '^mult_selftest:' $(MULT_BUILD)/verilator.log; \
	    test $$status -eq 0 && grep -q '^mult_selftest: [0-9]* checks, 0 errors$$' $(MULT_BUILD)/verilator.log
	@rm -rf $(MULT_BUILD)/plant && mkdir -p $(MULT_BUILD)/plant
	@sed 's/\.CLOCK(OUTPUT_CLOCK)/.CLOCK(-1)/' tb/prims/MULT18X18D.v > $(MULT_BUILD)/plant/bypass.v
	@sed 's/else if (enables\[ENABLE\])/else/' tb/prims/MULT18X18D.v > $(MULT_BUILD)/plant/enable.v
	@sed 's/= a_wide \* b_wide;/= a_wide * b_wide ^ 36'"'"'h100;/' tb/prims/MULT18X18D.v > $(MULT_BUILD)/plant/product.v
	@status=0; for plant in bypass enable product; do \
	  if cmp -s tb/prims/MULT18X18D.v $(MULT_BUILD)/plant/$$plant.v; then \
	    echo "tb-mult: the model has changed, nothing planted for $$plant"; status=1; continue; fi; \
	  iverilog -g2012 -o $(MULT_BUILD)/plant/$$plant.vvp -s mult_selftest tb/units/mult_selftest.sv \
	      $(MULT_BUILD)/plant/$$plant.v || { status=1; continue; }; \
	  if vvp -n $(MULT_BUILD)/plant/$$plant.vvp > $(MULT_BUILD)/plant/$$plant.log 2>&1; then \
	    echo "tb-mult: the $$plant plant passed, it was not seen"; status=1; \
	  else echo "tb-mult: $$plant plant caught: $$(grep -m 1 'errors' $(MULT_BUILD)/plant/$$plant.log)"; fi; \
	done; exit $$status

# BLOCK RAM MODEL
# The DP16KD model is checked in four configurations in both simulators. The
# check must then fail on four copies of the model: one without its output
# registers, one that ignores OCE, one that treats WRITETHROUGH as NORMAL on
# port B and one whose 36-bit write takes the wrong byte enable for bits 26:18.
DP16KD_BUILD := $(TB_UNITS_BUILD)/dp16kd

CI_CHECKS += tb-dp16kd
.PHONY: tb-dp16kd

$(DP16KD_BUILD)/selftest.vvp: tb/units/dp16kd_selftest.sv tb/prims/DP16KD.v
	@mkdir -p $(DP16KD_BUILD)
	iverilog -g2012 -o $@ -s dp16kd_selftest $^

$(DP16KD_BUILD)/obj/Vdp16kd_selftest: tb/units/dp16kd_selftest.sv tb/prims/DP16KD.v
	@mkdir -p $(DP16KD_BUILD)
	verilator --binary --timing --top-module dp16kd_selftest -Wno-fatal -Wno-lint -Wno-style --build-jobs 1 \
	    --Mdir $(DP16KD_BUILD)/obj $^ > $(DP16KD_BUILD)/build.log 2>&1 || { tail -n 30 $(DP16KD_BUILD)/build.log; exit 1; }

tb-dp16kd: $(DP16KD_BUILD)/selftest.vvp $(DP16KD_BUILD)/obj/Vdp16kd_selftest
	vvp -n $(DP16KD_BUILD)/selftest.vvp > $(DP16KD_BUILD)/icarus.log 2>&1; status=$$?; grep '^dp16kd_selftest:' $(DP16KD_BUILD)/icarus.log; \
	    test $$status -eq 0 && grep -q '^dp16kd_selftest: [0-9]* checks, 0 errors$$' $(DP16KD_BUILD)/icarus.log
	$(DP16KD_BUILD)/obj/Vdp16kd_selftest > $(DP16KD_BUILD)/verilator.log 2>&1; status=$$?; grep '^dp16kd_selftest:' $(DP16KD_BUILD)/verilator.log; \
	    test $$status -eq 0 && grep -q '^dp16kd_selftest: [0-9]* checks, 0 errors$$' $(DP16KD_BUILD)/verilator.log
	@rm -rf $(DP16KD_BUILD)/plant && mkdir -p $(DP16KD_BUILD)/plant
	@sed 's/localparam OUTPUT_A = REGMODE_A == "OUTREG";/localparam OUTPUT_A = 0;/; s/localparam OUTPUT_B = REGMODE_B == "OUTREG";/localparam OUTPUT_B = 0;/' \
	    tb/prims/DP16KD.v > $(DP16KD_BUILD)/plant/outreg.v
	@sed 's/else if (OCEA)/else/; s/end else if (OCEB) begin/end else begin/' tb/prims/DP16KD.v > $(DP16KD_BUILD)/plant/enable.v
	@sed 's/WRITEMODE_B == "WRITETHROUGH" ? new_b : old_b/old_b/' tb/prims/DP16KD.v > $(DP16KD_BUILD)/plant/writemode.v
	@sed 's/if (address_a\[2\]) new_a\[8:0\]/if (address_a[1]) new_a[8:0]/' tb/prims/DP16KD.v > $(DP16KD_BUILD)/plant/bytes.v
	@status=0; for plant in outreg enable writemode bytes; do \
	  if cmp -s tb/prims/DP16KD.v $(DP16KD_BUILD)/plant/$$plant.v; then \
	    echo "tb-dp16kd: the model has changed, nothing planted for $$plant"; status=1; continue; fi; \
	  iverilog -g2012 -o $(DP16KD_BUILD)/plant/$$plant.vvp -s dp16kd_selftest tb/units/dp16kd_selftest.sv \
	      $(DP16KD_BUILD)/plant/$$plant.v || { status=1; continue; }; \
	  if vvp -n $(DP16KD_BUILD)/plant/$$plant.vvp > $(DP16KD_BUILD)/plant/$$plant.log 2>&1; then \
	    echo "tb-dp16kd: the $$plant plant passed, it was not seen"; status=1; \
	  else echo "tb-dp16kd: $$plant plant caught: $$(grep -m 1 'errors' $(DP16KD_BUILD)/plant/$$plant.log)"; fi; \
	done; exit $$status
