#!/bin/bash
# Four-state simulation of the RTL in Icarus: no control output unknown after reset.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/fourstate
mkdir -p $out
rtl_dir=${RTL_DIR:-rtl}

iverilog -g2012 -o $out/sim.vvp -s fourstate_tb tests/fourstate/fourstate_tb.v $rtl_dir/*.v sim/macros/*.v
vvp -n $out/sim.vvp | tee $out/sim.log

grep -q "^FOURSTATE PASS" $out/sim.log
