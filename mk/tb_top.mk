TBTOP_BUILD := $(BUILD)/tbtop
TBTOP_RTL = $(sort $(shell find rtl -name '*.sv'))
TBTOP_INCLUDES = $(addprefix -I,$(sort $(dir $(shell find rtl -name '*.sv' -o -name '*.svh'))))
TBTOP_MODELS := tb/top/tb_top.sv tb/top/rgmii_phy.sv tb/top/sdram_model.sv tb/top/lvds_receiver.sv tb/top/mdio_phy.sv
TBTOP_PRIMS = $(sort $(wildcard tb/prims/*.v))
TBTOP_SCENARIOS = $(sort $(wildcard tb/top/scenarios/*.scn))
TBTOP_FULL_SCENARIOS = $(sort $(wildcard tb/top/full/*.scn))

# The oversize scenario deposits into slot_manager, found by its instance name.
# The parenthesis of the pattern comes from a variable, so make does not count it.
TBTOP_PAREN := (
TBTOP_SLOT_MANAGER = $(shell sed -n 's/^ *slot_manager *\([a-z_0-9]*\) *$(TBTOP_PAREN).*/\1/p' rtl/top/renderer_top.sv | head -n 1)

# The PLL model needs 1 ps steps. Warnings are left to the lint target.
TBTOP_VERILATOR = verilator --binary --timing --top-module tb_top --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --threads 1 --build-jobs 2 -CFLAGS -O2 -O2 \
    $(if $(TBTOP_SLOT_MANAGER),-DTB_SLOT_MANAGER=dut.$(TBTOP_SLOT_MANAGER))

CI_CHECKS += tb-top tb-top-lint
FULL_RUNS += tb-top-full
.PHONY: tb-top tb-top-full tb-top-selftest tb-top-lint

# SIMULATORS
$(TBTOP_BUILD)/bit/obj/Vtb_top: $(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_PRIMS) mk/tb_top.mk
	@mkdir -p $(TBTOP_BUILD)/bit
	$(TBTOP_VERILATOR) --Mdir $(TBTOP_BUILD)/bit/obj $(TBTOP_INCLUDES) \
	    $(TBTOP_MODELS) $(TBTOP_RTL) $(TBTOP_PRIMS) > $(TBTOP_BUILD)/bit/build.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(TBTOP_BUILD)/bit/build.log; exit 1; }

# Fast mode takes the packer word before the serializers.
$(TBTOP_BUILD)/fast/obj/Vtb_top: $(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_PRIMS) mk/tb_top.mk
	@mkdir -p $(TBTOP_BUILD)/fast
	$(TBTOP_VERILATOR) -DTB_FAST_LVDS --Mdir $(TBTOP_BUILD)/fast/obj $(TBTOP_INCLUDES) \
	    $(TBTOP_MODELS) $(TBTOP_RTL) $(TBTOP_PRIMS) > $(TBTOP_BUILD)/fast/build.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(TBTOP_BUILD)/fast/build.log; exit 1; }

# RUNS
# A simulator that does not build still runs the model checks, and every
# scenario then fails for want of it.
tb-top: $(MODEL_BUILD)/d2db_case
	-@$(MAKE) --no-print-directory $(TBTOP_BUILD)/bit/obj/Vtb_top
	python3 tb/top/run.py --selftests --sim $(TBTOP_BUILD)/bit/obj/Vtb_top --out $(TBTOP_BUILD)/runs \
	    --cache $(TBTOP_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs 2 \
	    --results $(TBTOP_BUILD)/runs/results.txt $(TBTOP_SCENARIOS)

tb-top-full: $(MODEL_BUILD)/d2db_case
	-@$(MAKE) --no-print-directory -j2 $(TBTOP_BUILD)/bit/obj/Vtb_top $(TBTOP_BUILD)/fast/obj/Vtb_top
	python3 tb/top/run.py --sim $(TBTOP_BUILD)/bit/obj/Vtb_top --out $(TBTOP_BUILD)/full-bit \
	    --cache $(TBTOP_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs 1 --wall-limit 14400 \
	    --results $(TBTOP_BUILD)/full-bit/results.txt $(filter %_bit.scn,$(TBTOP_FULL_SCENARIOS))
	python3 tb/top/run.py --mode fast --sim $(TBTOP_BUILD)/fast/obj/Vtb_top --out $(TBTOP_BUILD)/full-fast \
	    --cache $(TBTOP_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs 4 --wall-limit 28800 \
	    --results $(TBTOP_BUILD)/full-fast/results.txt $(filter-out %_bit.scn,$(TBTOP_FULL_SCENARIOS))

tb-top-selftest:
	python3 tb/top/run.py --selftests --out $(TBTOP_BUILD)/selftest

# LINT OF THE TESTBENCH FILES
tb-top-lint:
	verilator --lint-only -Wall --timing --top-module phy_selftest tb/top/selftest/phy_selftest.sv tb/top/rgmii_phy.sv
	verilator --lint-only -Wall --timing --top-module sdram_selftest tb/top/selftest/sdram_selftest.sv tb/top/sdram_model.sv
	verilator --lint-only -Wall --timing --top-module lvds_selftest tb/top/selftest/lvds_selftest.sv \
	    tb/top/lvds_receiver.sv tb/prims/ODDR71B.v tb/prims/CLKDIVF.v
	verilator --lint-only -Wall --timing --top-module mdio_selftest tb/top/selftest/mdio_selftest.sv tb/top/mdio_phy.sv
	@mkdir -p $(TBTOP_BUILD)/lint
	iverilog -g2012 -o $(TBTOP_BUILD)/lint/models.vvp -s phy_selftest -s sdram_selftest -s lvds_selftest \
	    -s mdio_selftest tb/top/selftest/*.sv tb/top/rgmii_phy.sv tb/top/sdram_model.sv tb/top/lvds_receiver.sv \
	    tb/top/mdio_phy.sv \
	    tb/prims/ODDR71B.v tb/prims/CLKDIVF.v
