#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

out=${THROUGHPUT_DIR:-build/throughput}
draws=${DRAWS:-1000}
jobs=${JOBS:-4}
threshold=${THRESHOLD:-4.00}
configs=${*:-base six delta latency128}
mkdir -p $out

# CONFIGURATIONS
# Each configuration names its build, whether the target holds for it and
# the plusargs of its workload run. A listed figure is the worst draw of
# 1,000 rounded down to the next 0.05 below it, in bytes a cycle per engine,
# and every draw must meet it. The bench holds the listed figures of its
# cases for the four built engines (asset and delta_asset_full) and fails a
# run below them. The other configurations give theirs with +listed, and
# +listed=0 judges none. Six engines are measured for comparison only.
declare -A build_of target_of args_of
build_of[base]=base;  target_of[base]=yes; args_of[base]=""
build_of[six]=six;    target_of[six]=no;   args_of[six]="+listed=2.90"
build_of[delta]=delta; target_of[delta]=yes; args_of[delta]="+case=delta_asset_full"

# latencyN: the base with every read's first beat N cycles after its AR
for config in $configs; do
    if [[ $config =~ ^latency([0-9]+)$ ]]; then
        latency=${BASH_REMATCH[1]}
        build_of[$config]=base
        target_of[$config]=yes
        args_of[$config]="+read_latency_min=$latency +read_latency_max=$latency"
        if [ "$latency" -eq 128 ]; then
            args_of[$config]+=" +listed=3.75"
        else
            args_of[$config]+=" +listed=0"
        fi
    fi
done

for config in $configs; do
    if [ -z "${build_of[$config]:-}" ]; then
        echo "throughput: unknown configuration $config" >&2
        exit 2
    fi
done

# BUILDS
# The flags are those of the sign-off bench. Six engines come from a copy of
# the top with its ENGINES default changed, because the parameter sits below
# the bench's top, where -G cannot reach it.
bench_files() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$1"
}

build() {
    local name=$1
    local files
    case $name in
        base)
            files=$(bench_files design.json)
            ;;
        six)
            mkdir -p $out/six
            sed 's/^\(    parameter ENGINES = \)4,$/\16,/' rtl/lacewing.v > $out/six/lacewing.v
            if ! grep -q "^    parameter ENGINES = 6,$" $out/six/lacewing.v; then
                echo "throughput: ENGINES default not found in rtl/lacewing.v" >&2
                exit 2
            fi
            files=$(bench_files design.json | sed "s|rtl/lacewing.v|$out/six/lacewing.v|")
            ;;
        delta)
            if [ ! -f build/delta/src/rtl/lacewing.v ] || [ ! -f eco/delta.json ]; then
                echo "throughput: build/delta/src is missing, run make delta-src first" >&2
                exit 2
            fi
            files=$(bench_files eco/delta.json)
            ;;
    esac
    rm -rf $out/$name/obj
    mkdir -p $out/$name
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique -j $jobs --top-module lacewing_tb \
            --Mdir $out/$name/obj -o bench sim/macros/*.v $files > $out/$name.build.log 2>&1 \
            || [ ! -x $out/$name/obj/bench ]; then
        echo "throughput: the $name bench did not build, see $out/$name.build.log" >&2
        exit 2
    fi
}

built=""
for config in $configs; do
    name=${build_of[$config]}
    case " $built " in
        *" $name "*) ;;
        *) echo "building $name"; build $name; built="$built $name" ;;
    esac
done

# DRAWS
# Each draw is one seed. The run prints its figure and listed figure before
# its check of the listed figure, so a run that fails only that check still
# gives a figure.
for config in $configs; do
    for seed in $(seq 1 $draws); do
        echo "$config $seed $out/${build_of[$config]}/obj/bench +verilator+seed+1 +test=workload +seed=$seed ${args_of[$config]} +period_ns=1"
    done
done > $out/draws.txt

while read -r config seed command; do
    echo "$command > $out/$config.$seed.log 2>&1 || true"
done < $out/draws.txt | xargs -P $jobs -I {} bash -c {}

# FIGURES
# A draw counts only with one workload line, one listed line, matching
# FIGURE lines and a last bench line that passes or fails on the listed
# figure alone.
status=0
for config in $configs; do
    figures=$out/$config.figures
    : > $figures
    for seed in $(seq 1 $draws); do
        log=$out/$config.$seed.log
        if ! awk -v seed=$seed -v config=$config '
            /^[a-z_]+ workload: [0-9]+ bytes acknowledged in [0-9]+ cycles with [0-9] engines$/ {
                bytes = $3; cycles = $7; engines = $10; workload++ }
            /^[a-z_]+ workload: listed [0-9.]+ bytes a cycle per engine$/ { listed = $4; listed_lines++ }
            /^FIGURE engine_bytes_per_cycle / { printed = $3; figure_lines++ }
            /^FIGURE cycles / { printed_cycles = $3; cycle_lines++ }
            /^BENCH (PASS|FAIL)$/ { verdict = $0 }
            /^ERROR / { last_error = $0 }
            END {
                if (workload != 1 || listed_lines != 1 || figure_lines != 1 || cycle_lines != 1 || cycles <= 0) exit 1
                exact = bytes / cycles / engines
                if (printed_cycles != cycles || exact - printed > 0.005 || printed - exact > 0.005) exit 1
                if (verdict == "BENCH FAIL" && (printed >= listed || last_error !~ / below the listed [0-9.]+$/)) exit 1
                if (verdict != "BENCH PASS" && verdict != "BENCH FAIL") exit 1
                printf "%s %d %.4f %.2f %d %d %.2f\n", config, seed, exact, exact * engines, cycles, engines, listed
            }' $log >> $figures; then
            echo "throughput: $config seed $seed: no parsed figure, see $log" >&2
            status=2
            continue
        fi
        tail -n 1 $figures | awk '{ printf "%s seed %2d: %.2f bytes a cycle per engine, %.2f for the block, %d cycles\n", $1, $2, $3, $4, $5 }'
    done
    if [ $(wc -l < $figures) -ne $draws ]; then
        status=2
        continue
    fi
    sort -g -k 3 $figures | awk -v threshold=$threshold -v target=${target_of[$config]} -v config=$config '
        { value[NR] = $3; block[NR] = $4; if ($3 < threshold) under++
          if (NR == 1) listed = $7; else if ($7 != listed) listed = "mixed"
          if ($7 > 0 && $3 < $7) short++ }
        END {
            middle = (NR % 2) ? value[(NR + 1) / 2] : (value[NR / 2] + value[NR / 2 + 1]) / 2
            printf "%s: worst %.2f, median %.2f, best %.2f bytes a cycle per engine (block %.2f to %.2f) over %d draws, %d under %.2f%s\n",
                config, value[1], middle, value[NR], block[1], block[NR], NR, under, threshold,
                target == "yes" ? "" : " (not a target)"
            if (listed == "mixed") {
                printf "%s: the draws give different listed figures\n", config
                exit 2
            }
            if (listed > 0)
                printf "%s: %d draws under the listed %.2f\n", config, short, listed
            exit ((target == "yes" && under > 0) || short > 0) ? 1 : 0
        }' || result=$?
    if [ "${result:-0}" -eq 2 ]; then
        status=2
    elif [ "${result:-0}" -ne 0 ] && [ $status -ne 2 ]; then
        status=1
    fi
    result=0
done

case $status in
    0) echo "THROUGHPUT PASS" ;;
    1) echo "THROUGHPUT FAIL" ;;
    *) echo "THROUGHPUT ERROR" ;;
esac
exit $status
