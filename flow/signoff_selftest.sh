#!/bin/bash
set -uo pipefail

out=$1
cases=tests/cases/signoff
mkdir -p "$out"
status=0

# Each check runs on a good input, which must pass, and on bad inputs, which
# must fail with their own message, so that a crash never counts as a catch.
expect_pass() {
    local name=$1; shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "signoff-selftest: $name passed as it should"
    else
        echo "signoff-selftest: $name failed on a good input"
        tail -5 "$out/$name.log"
        status=1
    fi
}

expect_fail() {
    local name=$1 message=$2; shift 2
    if "$@" > "$out/$name.log" 2>&1; then
        echo "signoff-selftest: $name passed a bad input"
        status=1
    elif grep -q -- "$message" "$out/$name.log"; then
        echo "signoff-selftest: $name failed as it should ($message)"
    else
        echo "signoff-selftest: $name failed without \"$message\""
        tail -5 "$out/$name.log"
        status=1
    fi
}

# CROSSINGS
expect_pass cdc_good python3 flow/cdc_report.py --rtl "$cases/rtl" \
    --netlist "$cases/cdc_netlist.json" --report "$cases/cdc_report.json"
expect_fail cdc_unsynchronized "status_copy_TRELLIS_FF_Q.M from clk_a to clk_b: not synchronized" \
    python3 flow/cdc_report.py --rtl "$cases/rtl" \
    --netlist "$cases/cdc_netlist_unsynchronized.json" --report "$cases/cdc_report.json"
expect_fail cdc_slow "not below one period of the faster clock" \
    python3 flow/cdc_report.py --rtl "$cases/rtl" \
    --netlist "$cases/cdc_netlist.json" --report "$cases/cdc_report_slow.json"

# PLL SETTINGS
expect_pass pll_good python3 flow/pll_check.py --config "$cases/pll_good.config" \
    --plan doc/clocks.rst --input-mhz 50 --ppm 100
expect_fail pll_r11 "PLL B at UL: VCO leaves the range" \
    python3 flow/pll_check.py --config "$cases/pll_r11.config" \
    --plan "$cases/clocks_r11.rst" --input-mhz 50 --ppm 100

# INTERFACE BUDGETS
python3 "$cases/io_case.py" --netlist "$out/io_good.json" --report "$out/io_report.json" || status=1
python3 "$cases/io_case.py" --bad --netlist "$out/io_bad.json" --report "$out/io_report.json" || status=1
sed 's/^\(sdram_access  *SDRAM access time from the clock at CL3 (tAC)  *\)5\.4/\17.4/' \
    doc/timing_budget.rst > "$out/slow_sdram.rst"
expect_pass io_good python3 flow/io_budget.py --netlist "$out/io_good.json" --report "$out/io_report.json" \
    --controller "$cases/rtl/sdram_ctrl.sv" --input-mhz 50
expect_fail io_unregistered "sdram_dq_io\[5\] I/O cell does not use INFF" \
    python3 flow/io_budget.py --netlist "$out/io_bad.json" --report "$out/io_report.json" \
    --controller "$cases/rtl/sdram_ctrl.sv" --input-mhz 50
expect_fail io_slow_sdram "SDRAM read setup margin is negative" \
    python3 flow/io_budget.py --netlist "$out/io_good.json" --report "$out/io_report.json" \
    --controller "$cases/rtl/sdram_ctrl.sv" --figures "$out/slow_sdram.rst" --input-mhz 50
sed 's/^\(pad_output  *output buffer to pad, SDRAM I\/O type  *1\.903  *\)2\.433/\12.133/' \
    doc/timing_budget.rst > "$out/wrong_database.rst"
expect_fail io_database "pad_output is 1.903 to 2.133 ns" \
    python3 flow/io_budget.py --netlist "$out/io_good.json" --report "$out/io_report.json" \
    --controller "$cases/rtl/sdram_ctrl.sv" --figures "$out/wrong_database.rst" --input-mhz 50
python3 "$cases/io_case.py" --slow-txc --netlist "$out/io_slow_txc.json" --report "$out/io_report.json" || status=1
expect_fail io_txc_slew "the RGMII transmit pads differ" \
    python3 flow/io_budget.py --netlist "$out/io_slow_txc.json" --report "$out/io_report.json" \
    --controller "$cases/rtl/sdram_ctrl.sv" --input-mhz 50
python3 "$cases/io_case.py" --fabric-pad-clock --netlist "$out/io_fabric_clock.json" --report "$out/io_report.json" \
    || status=1
expect_fail io_fabric_clock "the SDRAM pad clock does not reach its I/O cells through a DCCA" \
    python3 flow/io_budget.py --netlist "$out/io_fabric_clock.json" --report "$out/io_report.json" \
    --controller "$cases/rtl/sdram_ctrl.sv" --input-mhz 50

# PATHS BETWEEN UNITS
expect_pass units_good python3 flow/timing_summary.py --committed 1 "$cases/timing/seed1" "$cases/timing/seed2"
grep -q "| dispatcher to lane | 7.00 (lane 3) |" "$out/units_good.log" || {
    echo "signoff-selftest: units_good gave the wrong dispatcher-to-lane slack"; status=1; }
expect_fail units_no_detail "has no detailed net timing" \
    python3 flow/timing_summary.py --committed 1 "$cases/timing/seed1" "$cases/timing/seed3"

# MULTIPLIER REGISTERS
edit_dsp() {
    python3 -c 'import json, sys
netlist = json.load(open(sys.argv[1]))
cell = netlist["modules"]["excerpt"]["cells"]["lane.blur.multiply.multiplier"]
exec(sys.argv[3])
json.dump(netlist, open(sys.argv[2], "w"))' "$cases/dsp_routed.json" "$out/$1.json" "$2" || status=1
}
edit_dsp dsp_lost_enable 'cell["connections"]["CE2"] = [100]'
edit_dsp dsp_lost_output 'cell["parameters"]["REG_OUTPUT_CLK"] = "NONE"'
edit_dsp dsp_swapped_data 'cell["connections"]["A0"] = [111]'
expect_pass dsp_good python3 flow/dsp_check.py --synth "$cases/dsp_synth.json" --netlist "$cases/dsp_routed.json"
expect_fail dsp_lost_enable "INPUTB enable on CE2 is 1, synthesized on CE1 as lane.blur.load_1" \
    python3 flow/dsp_check.py --synth "$cases/dsp_synth.json" --netlist "$out/dsp_lost_enable.json"
expect_fail dsp_lost_output "OUTPUT register lost" \
    python3 flow/dsp_check.py --synth "$cases/dsp_synth.json" --netlist "$out/dsp_lost_output.json"
expect_fail dsp_swapped_data "A0 is lane.blur.coefficients\[0\], synthesized as lane.blur.pair" \
    python3 flow/dsp_check.py --synth "$cases/dsp_synth.json" --netlist "$out/dsp_swapped_data.json"

# PLACEMENT PICTURE
expect_pass png_good python3 flow/placement_png.py "$cases/placement_good.svg" "$cases/placement_good.json" \
    "$out/placement.png" --regions "$cases/placement_regions.txt"
expect_fail png_unplaced "shows no placed cell" \
    python3 flow/placement_png.py "$cases/placement_good.svg" "$cases/placement_unplaced.json" "$out/unplaced.png"

exit $status
