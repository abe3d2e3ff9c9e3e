VERIF_BUILD := $(BUILD)/verif
YOSYS_DATDIR = $(shell yosys-config --datdir)

CI_CHECKS += netlist-models fourstate
FULL_RUNS += coverage netlist-smoke fourstate
.PHONY: coverage coverage-report netlist-models netlist-smoke fourstate verif-plant coverage-plant netlist-models-plant \
    netlist-smoke-plant fourstate-plant

# LINE COVERAGE
# Every unit testbench numbers its data files from 0.dat, so each gets its
# own directory. A run that fails still counts its lines, and the report
# lists it. A run that leaves no data fails the target.
COVERAGE_BUILD := $(VERIF_BUILD)/coverage
COVERAGE_BENCHES := scan distance profile-blur lane

$(COVERAGE_BUILD)/top/obj/Vtb_top: $(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_PRIMS) mk/tb_top.mk mk/verif.mk
	@mkdir -p $(COVERAGE_BUILD)/top
	$(TBTOP_VERILATOR) --coverage-line --Mdir $(COVERAGE_BUILD)/top/obj $(TBTOP_INCLUDES) \
	    $(TBTOP_MODELS) $(TBTOP_RTL) $(TBTOP_PRIMS) > $(COVERAGE_BUILD)/top/build.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(COVERAGE_BUILD)/top/build.log; exit 1; }

# run.py starts the simulator with the scenario directory only, so a wrapper
# names the data file after it.
$(COVERAGE_BUILD)/top/sim: $(COVERAGE_BUILD)/top/obj/Vtb_top
	printf '#!/bin/sh\nfor a; do case $$a in +scenario=*) d=$${a#+scenario=};; esac; done\nexec %s "$$@" +verilator+coverage+file+$$d/coverage.dat\n' \
	    $(abspath $<) > $@ && chmod +x $@

coverage: $(COVERAGE_BUILD)/top/sim $(MODEL_BUILD)/d2db_case $(MODEL_LIBRARY)
	@rm -rf $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/top/runs $(COVERAGE_BUILD)/census && \
	    mkdir -p $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/census
	@status=0; for bench in $(COVERAGE_BENCHES); do \
	  mkdir -p $(COVERAGE_BUILD)/data/$$bench; \
	  if $(MAKE) --no-print-directory TB_UNITS_BUILD=$(COVERAGE_BUILD)/units TB_COVERAGE=1 \
	      TB_ARGS="--coverage $(COVERAGE_BUILD)/data/$$bench" tb-$$bench > $(COVERAGE_BUILD)/tb-$$bench.log 2>&1; \
	  then echo "coverage: tb-$$bench passed"; else echo "coverage: tb-$$bench FAILED, see $(COVERAGE_BUILD)/tb-$$bench.log"; fi; \
	  if ! ls $(COVERAGE_BUILD)/data/$$bench/*.dat > /dev/null 2>&1; then \
	    echo "coverage: tb-$$bench left no coverage data"; status=1; fi; \
	done; exit $$status
	-python3 tb/top/run.py --sim $(COVERAGE_BUILD)/top/sim --out $(COVERAGE_BUILD)/top/runs \
	    --cache $(VERIF_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs 2 \
	    --results $(COVERAGE_BUILD)/top/results.txt $(TBTOP_SCENARIOS)
	@status=0; for scenario in $(TBTOP_SCENARIOS); do \
	  name=$$(basename $$scenario .scn); \
	  if [ ! -s $(COVERAGE_BUILD)/top/runs/$$name/coverage.dat ]; then \
	    echo "coverage: scenario $$name left no coverage data"; status=1; fi; \
	done; exit $$status
	@$(MAKE) --no-print-directory coverage-report

# The report alone, from the data of the last coverage run.
coverage-report:
	verilator_coverage --write-info $(COVERAGE_BUILD)/runs.info \
	    $$(find $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/top/runs -name '*.dat' | sort)
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 \
	    $$(find $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/top/runs -name '*.dat' | sort) > /dev/null
	@rm -rf $(COVERAGE_BUILD)/census && mkdir -p $(COVERAGE_BUILD)/census
	python3 scripts/coverage_report.py $(COVERAGE_BUILD)/runs.info --missing $(COVERAGE_BUILD)/census/files.txt
	@# Files that no testbench compiles are built alone once, inside a top that
	@# puts every port on a wire, and count with every line missed.
	@for file in $$(cat $(COVERAGE_BUILD)/census/files.txt); do \
	  module=$$(sed -n 's/^ *module *\([A-Za-z_][A-Za-z_0-9]*\).*/\1/p' $$file | head -n 1); \
	  echo "coverage: $$file has no coverage point in any run, census of module $$module"; \
	  mkdir -p $(COVERAGE_BUILD)/census/$$module; \
	  verilator --json-only --top-module $$module -Wno-fatal -Wno-lint -Wno-style --Mdir $(COVERAGE_BUILD)/census/$$module/json \
	      $(TBTOP_INCLUDES) $(TBTOP_RTL) $(TBTOP_PRIMS) \
	      > $(COVERAGE_BUILD)/census/$$module.log 2>&1 || { tail -n 20 $(COVERAGE_BUILD)/census/$$module.log; exit 1; }; \
	  python3 scripts/coverage_report.py --census-top $(COVERAGE_BUILD)/census/$$module/json/V$$module.tree.json $$module \
	      $(COVERAGE_BUILD)/census/$$module/census_top.sv || exit 1; \
	  verilator --binary --coverage-line --top-module census_top -Wno-fatal -Wno-lint -Wno-style \
	      --Mdir $(COVERAGE_BUILD)/census/$$module/obj $(TBTOP_INCLUDES) $(COVERAGE_BUILD)/census/$$module/census_top.sv \
	      $(TBTOP_RTL) $(TBTOP_PRIMS) \
	      >> $(COVERAGE_BUILD)/census/$$module.log 2>&1 || { tail -n 20 $(COVERAGE_BUILD)/census/$$module.log; exit 1; }; \
	  $(COVERAGE_BUILD)/census/$$module/obj/Vcensus_top +verilator+coverage+file+$(COVERAGE_BUILD)/census/$$module.dat \
	      >> $(COVERAGE_BUILD)/census/$$module.log 2>&1 || exit 1; \
	  verilator_coverage --write-info $(COVERAGE_BUILD)/census/$$module.info $(COVERAGE_BUILD)/census/$$module.dat || exit 1; \
	done
	set -o pipefail; python3 scripts/coverage_report.py $(COVERAGE_BUILD)/runs.info \
	    --census $$(find $(COVERAGE_BUILD)/census -name '*.info' | sort) \
	    --censused $(COVERAGE_BUILD)/census/files.txt | tee $(COVERAGE_BUILD)/report.txt

# NETLIST SMOKE
# The flow's own synthesis result is written out as Verilog and run by the
# top-level testbench in Verilator. The PLL locks and the rx reset request
# leave the netlist through ports of their own, so that the testbench can
# force them. Cells that Yosys ships only as black boxes take the project's
# models.
NETLIST_BUILD := $(VERIF_BUILD)/netlist
# A scenario that resets render, tx or sdram alone, or deposits into a
# register, cannot run on the netlist.
NETLIST_EXCLUDED := reset_render reset_tx served_sync_across_flush entry_catch_up oversize \
    reset_render_two_sets reset_tx_two_sets
NETLIST_SCENARIOS ?= $(filter-out $(patsubst %,tb/top/scenarios/%.scn,$(NETLIST_EXCLUDED)),$(TBTOP_SCENARIOS))
NETLIST_JSON ?= $(FLOW_DIR)/renderer_top.json
NETLIST_JOBS ?= 8
NETLIST_MODELS = tb/netlist/TRELLIS_IO.v $(TBTOP_PRIMS)
NETLIST_LIBRARIES = $(YOSYS_DATDIR)/ecp5/cells_sim.v $(YOSYS_DATDIR)/simcells.v

$(NETLIST_BUILD)/renderer_top_netlist.v: $(NETLIST_JSON)
	@mkdir -p $(NETLIST_BUILD)
	yosys -q -p "read_json $<; rename renderer_top renderer_top_netlist; write_verilog -noattr $@.tmp" \
	    && mv -f $@.tmp $@

$(NETLIST_BUILD)/shell.sv: $(NETLIST_BUILD)/renderer_top_netlist.v tb/netlist/prepare.py $(NETLIST_MODELS)
	python3 tb/netlist/prepare.py $< --shell $@.tmp --netlist-out $(NETLIST_BUILD)/rerouted_netlist.v \
	    --models $(NETLIST_MODELS) $(NETLIST_LIBRARIES) | tee $(NETLIST_BUILD)/cells.txt && mv -f $@.tmp $@

# The models come before the Yosys libraries, which Verilator reads with -v,
# so that a model replaces the black box of the same name.
# $(1) output directory, $(2) wrapper, $(3) netlist
define netlist_verilate
	verilator --binary --timing --top-module tb_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --threads 1 --build-jobs 2 -CFLAGS -O1 --Mdir $(1)/obj -I$(YOSYS_DATDIR)/ecp5 \
	    $(TBTOP_MODELS) $(2) $(NETLIST_MODELS) $(3) $(addprefix -v ,$(NETLIST_LIBRARIES)) > $(1)/build.log 2>&1 \
	    || { rm -f $(1)/obj/Vtb_top; tail -n 30 $(1)/build.log; exit 1; }
endef

$(NETLIST_BUILD)/obj/Vtb_top: $(NETLIST_BUILD)/shell.sv $(TBTOP_MODELS)
	$(call netlist_verilate,$(NETLIST_BUILD),$(NETLIST_BUILD)/shell.sv,$(NETLIST_BUILD)/rerouted_netlist.v)

# The cell models are compared with Yosys's own reading of them: each unit
# that holds one of the block RAM, multiplier or distributed RAM forms of the
# design is synthesized alone and run beside its RTL on random inputs.
NETLIST_UNITS := dist_magnitude scan_plane profile_unit blur_unit scan_engine async_fifo
EQUIVALENCE_dist_magnitude = --sources rtl/lane/dist_magnitude.sv
EQUIVALENCE_scan_plane = --sources rtl/lane/scan_plane.sv
EQUIVALENCE_profile_unit = --sources rtl/lane/profile_unit.sv rtl/lane/dsp_multiply.sv
EQUIVALENCE_blur_unit = --sources rtl/lane/blur_unit.sv rtl/lane/blur_kernel.sv rtl/lane/dsp_multiply.sv --cycles 50000 \
    --rare prof_pass_start=1048576 --rare prof_row_start=256 --rare rst=1048576
EQUIVALENCE_scan_engine = --sources rtl/lane/scan_engine.sv
EQUIVALENCE_async_fifo = --sources $(sort $(wildcard rtl/common/*.sv)) --param WIDTH=36 --param DEPTH_LOG2=9

# $(1) unit, $(2) output directory, $(3) models
define netlist_equivalence
python3 tb/netlist/equivalence.py $(1) $(EQUIVALENCE_$(1)) --include rtl/lane --models $(3) \
    --libraries $(NETLIST_LIBRARIES) --out $(2)/$(1)
endef

netlist-models:
	@status=0; $(foreach unit,$(NETLIST_UNITS),$(call netlist_equivalence,$(unit),$(NETLIST_BUILD)/units,$(NETLIST_MODELS)) || status=1;) \
	exit $$status

# The wrapper cannot reset tx, render, sdram or pixel alone (see prepare.py),
# so a scenario that asks for it is refused before anything is built.
NETLIST_REFUSED := ^ *reset +(tx|render|sdram|pixel)( |$$)

netlist-smoke: $(MODEL_BUILD)/d2db_case
	@! grep -HnE '$(NETLIST_REFUSED)' $(NETLIST_SCENARIOS) \
	    || { echo "netlist-smoke: the netlist cannot reset these domains alone"; exit 1; }
	@$(MAKE) --no-print-directory $(NETLIST_BUILD)/obj/Vtb_top
	python3 tb/top/run.py --sim $(NETLIST_BUILD)/obj/Vtb_top --out $(NETLIST_BUILD)/runs \
	    --cache $(VERIF_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs $(NETLIST_JOBS) --wall-limit 7200 \
	    --results $(NETLIST_BUILD)/results.txt $(NETLIST_SCENARIOS)

# FOUR-STATE RUN
# Icarus runs tb_top with renderer_top and a checker beside it. The checker
# takes the place of clock_reset for the testbench's reset injection, and
# watches the control pins and every internal control signal that
# select_signals.py finds in the elaborated design.
FOURSTATE_BUILD := $(VERIF_BUILD)/fourstate
FOURSTATE_SCENARIO ?= tb/fourstate/fourstate.scn
FOURSTATE_RTL ?= $(TBTOP_RTL)
FOURSTATE_INCLUDES = $(addprefix -I,$(sort $(dir $(filter %.svh,$(RTL_FILES)))))

$(FOURSTATE_BUILD)/fourstate_internal.svh: $(FOURSTATE_RTL) tb/fourstate/select_signals.py tb/fourstate/fourstate_check.sv
	@mkdir -p $(FOURSTATE_BUILD)
	yosys -q -p "read_verilog -lib +/ecp5/cells_io.vh; read_slang -D SYNTHESIS -v $(YOSYS_DATDIR)/ecp5/cells_bb.v \
	    $(addprefix -I ,$(sort $(dir $(RTL_FILES)))) $(FOURSTATE_RTL) --top renderer_top; hierarchy -top renderer_top; \
	    write_json $(FOURSTATE_BUILD)/design.json"
	python3 tb/fourstate/select_signals.py $(FOURSTATE_BUILD)/design.json --check tb/fourstate/fourstate_check.sv \
	    --include $@ --list $(FOURSTATE_BUILD)/signals.txt --sources $(FOURSTATE_RTL)

$(FOURSTATE_BUILD)/tb.vvp: $(FOURSTATE_BUILD)/fourstate_internal.svh $(FOURSTATE_RTL) $(TBTOP_MODELS) $(TBTOP_PRIMS)
	iverilog -g2012 -DTB_CLOCK_RESET=fourstate_check -s tb_top -s fourstate_check -o $@ \
	    -I$(FOURSTATE_BUILD) $(FOURSTATE_INCLUDES) tb/fourstate/fourstate_check.sv $(TBTOP_MODELS) \
	    $(FOURSTATE_RTL) $(TBTOP_PRIMS)

$(FOURSTATE_BUILD)/sim: $(FOURSTATE_BUILD)/tb.vvp
	printf '#!/bin/sh\nexec vvp -n %s "$$@"\n' $(abspath $<) > $@ && chmod +x $@

# The scenario must pass, the checker must have started every group and
# finished, and it must have seen no X or Z.
fourstate: $(FOURSTATE_BUILD)/sim $(MODEL_BUILD)/d2db_case
	@rm -rf $(FOURSTATE_BUILD)/runs
	@status=0; python3 tb/top/run.py --sim $(FOURSTATE_BUILD)/sim --out $(FOURSTATE_BUILD)/runs \
	    --cache $(VERIF_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs 1 --wall-limit 900 \
	    --results $(FOURSTATE_BUILD)/results.txt $(FOURSTATE_SCENARIO) || status=1; \
	python3 tb/fourstate/summary.py $(FOURSTATE_BUILD)/runs/$(basename $(notdir $(FOURSTATE_SCENARIO)))/fourstate.txt \
	    --signals $(FOURSTATE_BUILD)/signals.txt || status=1; \
	exit $$status

# PLANTED FAULTS
# Each check must fail on a bad input, and fail for the planted reason.
verif-plant: coverage-plant netlist-models-plant fourstate-plant netlist-smoke-plant

# Needs the data of a coverage run: every hit taken away, one file's data
# left out, and a coverage_off pragma in a copy of the RTL.
COVERAGE_PLANT := $(COVERAGE_BUILD)/plant

coverage-plant:
	@test -s $(COVERAGE_BUILD)/runs.info || { echo "coverage-plant: no $(COVERAGE_BUILD)/runs.info, run make coverage first"; exit 1; }
	@rm -rf $(COVERAGE_PLANT) && mkdir -p $(COVERAGE_PLANT)
	@sed 's/^DA:\([0-9]*\),[0-9]*/DA:\1,0/' $(COVERAGE_BUILD)/runs.info > $(COVERAGE_PLANT)/unhit.info
	@awk '/^SF:.*rtl\/mac\/reg_bridge\.sv$$/ {skip = 1} !skip {print} /^end_of_record/ {skip = 0}' \
	    $(COVERAGE_BUILD)/runs.info > $(COVERAGE_PLANT)/dropped.info
	@cp -r rtl $(COVERAGE_PLANT)/rtl && sed -i '1a // verilator coverage_off' $(COVERAGE_PLANT)/rtl/mac/mac_tx.sv
	@census="$$(find $(COVERAGE_BUILD)/census -name '*.info' | sort)"; status=0; \
	for plant in "unhit.info:is below the goal:." "dropped.info:reg_bridge.sv has no coverage data:." \
	    "$(abspath $(COVERAGE_BUILD))/runs.info:coverage switched off:$(COVERAGE_PLANT)"; do \
	  info=$${plant%%:*}; rest=$${plant#*:}; reason=$${rest%%:*}; root=$${rest#*:}; \
	  case $$info in /*) ;; *) info=$(abspath $(COVERAGE_PLANT))/$$info;; esac; \
	  if python3 scripts/coverage_report.py $$info --root $$root --census $$census \
	      --censused $(COVERAGE_BUILD)/census/files.txt > $(COVERAGE_PLANT)/out.txt 2>&1; then \
	    echo "coverage-plant: $$(basename $$info) with root $$root passed, the plant was not seen"; status=1; \
	  elif grep -q "$$reason" $(COVERAGE_PLANT)/out.txt; then \
	    echo "coverage-plant: caught: $$(grep "$$reason" $(COVERAGE_PLANT)/out.txt | head -n 1)"; \
	  else echo "coverage-plant: failed for another reason: $$(tail -n 1 $(COVERAGE_PLANT)/out.txt)"; status=1; fi; \
	done; exit $$status

# An X on the PHY reset pin and on the reset value of the toggle in every
# pulse_sync, in a copy of the RTL.
FOURSTATE_PLANT := $(VERIF_BUILD)/fourstate-plant

fourstate-plant: $(MODEL_BUILD)/d2db_case
	@rm -rf $(FOURSTATE_PLANT) && mkdir -p $(FOURSTATE_PLANT) && cp -r rtl $(FOURSTATE_PLANT)/rtl
	@sed -i "s/assign phy_reset_n_o = ~phy_reset;/assign phy_reset_n_o = ~phy_reset ^ 1'bx;/" \
	    $(FOURSTATE_PLANT)/rtl/top/renderer_top.sv
	@sed -i "s/toggle <= 1'b0;/toggle <= 1'bx;/" $(FOURSTATE_PLANT)/rtl/common/pulse_sync.sv
	@grep -q "1'bx" $(FOURSTATE_PLANT)/rtl/top/renderer_top.sv && grep -q "1'bx" $(FOURSTATE_PLANT)/rtl/common/pulse_sync.sv \
	    || { echo "fourstate-plant: the RTL has changed and nothing was planted"; exit 1; }
	@if $(MAKE) --no-print-directory FOURSTATE_BUILD=$(FOURSTATE_PLANT)/build \
	    FOURSTATE_RTL="$(addprefix $(FOURSTATE_PLANT)/,$(TBTOP_RTL))" fourstate > $(FOURSTATE_PLANT)/run.log 2>&1; then \
	  echo "fourstate-plant: the run passed, the plant was not seen"; exit 1; fi
	@grep "X or Z on" $(FOURSTATE_PLANT)/run.log | head -n 5
	@grep -q "X or Z on phy_reset_n_o" $(FOURSTATE_PLANT)/run.log && grep -q "X or Z on die_cut_crossing.toggle" \
	    $(FOURSTATE_PLANT)/run.log || { echo "fourstate-plant: a planted X was not reported"; exit 1; }
	@echo "fourstate-plant: both planted X were caught"

# A scenario that resets render alone must be refused, and a netlist whose
# PLL B lock net has lost its driver pin must stop prepare.py. Then bit 3 of
# LVDS pair 0 is stuck at 1 in a copy of the netlist. Every word then breaks
# parity and the zero words outside a frame, so the receiver must report
# errors, even in the register scenario, which sends no die.
NETLIST_PLANT := $(NETLIST_BUILD)/plant

netlist-smoke-plant: $(NETLIST_BUILD)/renderer_top_netlist.v $(MODEL_BUILD)/d2db_case
	@mkdir -p $(NETLIST_PLANT)
	@if $(MAKE) --no-print-directory netlist-smoke NETLIST_SCENARIOS=tb/top/scenarios/reset_render.scn \
	    > $(NETLIST_PLANT)/refused.log 2>&1; then echo "netlist-smoke-plant: reset_render was not refused"; exit 1; fi
	@grep -q "cannot reset these domains alone" $(NETLIST_PLANT)/refused.log \
	    || { echo "netlist-smoke-plant: reset_render failed for another reason"; exit 1; }
	@echo "netlist-smoke-plant: caught: $$(grep -h '^tb/top' $(NETLIST_PLANT)/refused.log)"
	@sed 's/\.LOCK(\\clocks\.pll_b_lock )/.LOCK(\\clocks.pll_b_spare )/' $< > $(NETLIST_PLANT)/unlocked_netlist.v
	@! cmp -s $< $(NETLIST_PLANT)/unlocked_netlist.v || { echo "netlist-smoke-plant: no PLL B lock pin to cut"; exit 1; }
	@if python3 tb/netlist/prepare.py $(NETLIST_PLANT)/unlocked_netlist.v --shell $(NETLIST_PLANT)/unlocked_shell.sv \
	    --netlist-out $(NETLIST_PLANT)/unlocked_rerouted.v --models $(NETLIST_MODELS) $(NETLIST_LIBRARIES) \
	    > $(NETLIST_PLANT)/unlocked.log 2>&1; then echo "netlist-smoke-plant: prepare.py took a lock net with no driver"; exit 1; fi
	@grep -q "pll_b_lock does not have exactly one cell driver" $(NETLIST_PLANT)/unlocked.log \
	    || { echo "netlist-smoke-plant: prepare.py failed for another reason"; exit 1; }
	@echo "netlist-smoke-plant: caught: $$(tail -n 1 $(NETLIST_PLANT)/unlocked.log)"
	@rm -f $(NETLIST_PLANT)/unlocked_netlist.v $(NETLIST_PLANT)/unlocked_rerouted.v
	python3 tb/netlist/prepare.py $< --shell $(NETLIST_PLANT)/shell.sv --netlist-out $(NETLIST_PLANT)/rerouted_netlist.v \
	    --models $(NETLIST_MODELS) $(NETLIST_LIBRARIES) --plant $(NETLIST_PLANT)/renderer_top_netlist.v > /dev/null
	$(call netlist_verilate,$(NETLIST_PLANT),$(NETLIST_PLANT)/shell.sv,$(NETLIST_PLANT)/renderer_top_netlist.v)
	@if python3 tb/top/run.py --sim $(NETLIST_PLANT)/obj/Vtb_top --out $(NETLIST_PLANT)/runs \
	    --cache $(VERIF_BUILD)/cases --model-tool $(MODEL_BUILD)/d2db_case --jobs 1 --wall-limit 7200 \
	    tb/top/scenarios/registers.scn > $(NETLIST_PLANT)/run.log 2>&1; then \
	  echo "netlist-smoke-plant: the run passed, the plant was not seen"; exit 1; fi
	@grep -q "miss: lvds_errors" $(NETLIST_PLANT)/runs/*/check.txt \
	    || { echo "netlist-smoke-plant: the stuck bit was not reported"; exit 1; }
	@echo "netlist-smoke-plant: caught: $$(grep -h 'miss: lvds_errors' $(NETLIST_PLANT)/runs/*/check.txt)"

# The block RAM model with the halves of its 18-bit rows swapped for 9-bit
# words. The RTL and the netlist instantiate the same multiplier model, so a
# fault in that model would pass here. tb-mult plants its faults instead.
NETLIST_MODELS_PLANT := $(NETLIST_BUILD)/models-plant

netlist-models-plant:
	@rm -rf $(NETLIST_MODELS_PLANT) && mkdir -p $(NETLIST_MODELS_PLANT)
	@sed 's/upper ? word\[17:9\] : word\[8:0\]/upper ? word[8:0] : word[17:9]/' tb/prims/DP16KD.v \
	    > $(NETLIST_MODELS_PLANT)/DP16KD.v
	@! cmp -s tb/prims/DP16KD.v $(NETLIST_MODELS_PLANT)/DP16KD.v \
	    || { echo "netlist-models-plant: the models have changed, nothing planted"; exit 1; }
	@status=0; for plant in "dist_magnitude $(NETLIST_MODELS_PLANT)/DP16KD.v tb/prims/MULT18X18D.v"; do \
	  set -- $$plant; \
	  if python3 tb/netlist/equivalence.py $$1 --sources rtl/lane/$$1.sv --include rtl/lane --models $$2 $$3 \
	      --libraries $(NETLIST_LIBRARIES) --out $(NETLIST_MODELS_PLANT)/$$1 > $(NETLIST_MODELS_PLANT)/$$1.txt 2>&1; then \
	    echo "netlist-models-plant: $$1 passed with a planted model"; status=1; \
	  else echo "netlist-models-plant: caught: $$(tail -n 1 $(NETLIST_MODELS_PLANT)/$$1.txt)"; fi; \
	done; exit $$status
