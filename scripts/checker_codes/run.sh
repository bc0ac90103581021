#!/usr/bin/env bash
# Code inputs of every checker cell in the workload
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${OUT:-build/checker_codes}"
design="${DESIGN:-design.json}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref"
threads="${NUM_THREADS:-4}"
cells_planned=19
mkdir -p "$out"
for tool in verilator make python3; do
    command -v "$tool" >/dev/null || { echo "checker_codes: $tool is missing"; exit 1; }
done

# Copy the SRAM model with its access printout off
sram="$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
[ -f "$sram" ] || { echo "checker_codes: $sram is missing"; exit 1; }
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > "$out/sram_model.v"

# Build the bench into a folder, with more files bound into it
build() {
    local obj="$1"
    shift
    read -r -a files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -Itb --top-module rsu_top_tb --Mdir "$obj" -o bench \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
        "$out/sram_model.v" "${files[@]}" "$@" > "$obj.log" 2>&1 \
        || { grep -m 10 '%Error' "$obj.log"; echo "checker_codes: build failed"; exit 1; }
}

# Hold each enable net of the checker at 0 or 1 in the checker test's stuck-net window, where
# checking is on. Each must give noncodes within 4 cycles, at least in every second cycle, and set
# CHECK_ERR. The run without a stuck net must pass.
stuck_nets() {
    echo "checker_codes: building the bench with stuck nets"
    build "$out/stuck" tb/rsu_stuck_net.sv
    failed=0
    for stuck in "none -" "check_t 0" "check_f 1" "enable_leaf[0] 0" "enable_leaf[0] 1" "enable_leaf[1] 0" \
        "enable_leaf[1] 1" "rail_next[1] 0" "rail_next[1] 1" "rail_next[0] 0" "rail_next[0] 1"; do
        read -r net value <<< "$stuck"
        log="$out/stuck_$(echo "$net" | tr -d '[]')_$value.log"
        if [ "$net" = none ]; then
            "$out/stuck/bench" +test=checker +period_ns=12.5 > "$log" 2>&1 || true
            if grep -q 'stuck-net window clean' "$log" && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
                echo "checker_codes: no stuck net: window clean, bench passes"
            else
                echo "checker_codes: no stuck net: FAIL, see $log"
                failed=$((failed + 1))
            fi
            continue
        fi
        "$out/stuck/bench" +test=checker +period_ns=12.5 "+stuck=$net" "+stuck_value=$value" > "$log" 2>&1 || true
        read -r noncodes cycles first longest error < <(sed -nE 's/.*window: ([0-9]+) noncodes and [0-9]+ codes out of order in ([0-9]+) cycles, first after (-?[0-9]+), at most ([0-9]+) cycles in a row without one, CHECK_ERR ([01]).*/\1 \2 \3 \4 \5/p' "$log") \
            || { echo "checker_codes: $net at $value: FAIL, no window summary in $log"; failed=$((failed + 1)); continue; }
        if grep -q 'stuck: ERROR' "$log"; then
            echo "checker_codes: $net at $value: FAIL, $(grep -m 1 'stuck: ERROR' "$log")"
            failed=$((failed + 1))
        elif [ "$noncodes" -gt 0 ] && [ "$first" -ge 1 ] && [ "$first" -le 4 ] && [ "$longest" -le 1 ] && [ "$error" = 1 ]; then
            echo "checker_codes: $net at $value: caught, $noncodes noncodes in $cycles cycles, first after $first, CHECK_ERR set"
        else
            echo "checker_codes: $net at $value: FAIL, $noncodes noncodes in $cycles cycles, first after $first, at most $longest cycles without one, CHECK_ERR $error"
            failed=$((failed + 1))
        fi
    done
    [ "$failed" -eq 0 ] || { echo "checker_codes: $failed stuck-net runs failed, logs in $out"; exit 1; }
    echo "checker_codes: every stuck enable net was caught"
}

# Run the stuck nets alone
if [ "${1:-}" = "stuck" ]; then
    stuck_nets
    exit 0
fi

# Build the workload bench with a counter bound into every comparator cell
echo "checker_codes: building"
build "$out/obj" tb/rsu_code_count.sv

# Run the workload
echo "checker_codes: running the workload"
"$out/obj/bench" +test=workload +period_ns=12.5 "$@" > "$out/run.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/run.log" || { grep -m 5 'BENCH' "$out/run.log"; echo "checker_codes: the workload failed"; exit 1; }

# Every cell must have seen all four code inputs
awk -v planned="$cells_planned" '
    /^CELL / {
        cells++
        missing = ""
        for (code = 0; code < 4; code++)
            if ($(3 + code) == 0)
                missing = missing " " (code == 0 ? "01,01" : code == 1 ? "01,10" : code == 2 ? "10,01" : "10,10")
        if (missing != "") {
            bad++
            print "checker_codes: " $2 " never saw" missing
        }
    }
    END {
        printf "checker_codes: %d cells counted, %d missing a code input\n", cells, bad
        if (cells != planned) {
            printf "checker_codes: expected %d cells\n", planned
            exit 1
        }
        exit bad > 0
    }' "$out/run.log"

# Follow a plain run with the stuck nets
if [ "$#" -eq 0 ]; then
    stuck_nets
fi
