#!/bin/bash
# ECO: FIXES
# Times the typical corner (clock pin slew, which sign-off reads there), the
# fast corner, then the slow corner, each in a session of its own
# (flow/eco_time.tcl), and makes the fixes that the slow session chose, with
# their routing (flow/eco_apply.tcl). Every session's log is kept, and any
# failing session fails the step.
set -euo pipefail
openroad="openroad -no_init -no_splash -exit"
work=$BUILD_DIR/eco
logs=$BUILD_DIR/logs
rm -rf "$work"
mkdir -p "$work" "$logs" "$BUILD_DIR/reports"
export ECO_DB=$BUILD_DIR/$ECO_FROM.odb
export ECO_SPEF=$BUILD_DIR/$ECO_FROM.spef

ECO_ROLE=clock ECO_CORNER=TT ECO_TSV=$work/TT.tsv \
    $openroad flow/eco_time.tcl > "$logs/eco_TT.log" 2>&1
ECO_ROLE=fast ECO_CORNER=FF ECO_TSV=$work/FF.tsv ECO_CLOCK_TSV=$work/TT.tsv \
    $openroad flow/eco_time.tcl > "$logs/eco_FF.log" 2>&1
ECO_ROLE=slow ECO_CORNER=SS ECO_TSV=$work/SS.tsv ECO_FAST_TSV=$work/FF.tsv \
    $openroad flow/eco_time.tcl > "$logs/eco_SS.log" 2>&1
for corner in TT FF SS; do
    grep "^eco:" "$logs/eco_$corner.log" | sed "s/^/$corner: /"
done
grep -E "^(hold|split|clock)" "$work/SS.tsv" > "$work/fixes.tsv" || true

# Routing rounds: the nets of the markers that a round leaves are routed in
# the next, up to five rounds; then up to three rounds of antenna repair.
apply() {
    local name=$1
    shift
    env "$@" $openroad flow/eco_apply.tcl > "$logs/eco_$name.log" 2>&1
    grep "^eco:" "$logs/eco_$name.log" | sed "s/^/$name: /" || true
}
round=0
apply round0 ECO_STEP=edit ECO_ROUND=0 ECO_DB=$BUILD_DIR/$ECO_FROM.odb \
    ECO_FIXES=$work/fixes.tsv ECO_LEFT=$work/left0.txt ECO_OUT=$work/round0.odb
while [ -s "$work/left$round.txt" ] && [ $round -lt 4 ]; do
    next=$((round + 1))
    apply round$next ECO_STEP=route ECO_ROUND=$next ECO_REPAIR=0 ECO_DB=$work/round$round.odb \
        ECO_NETS=$work/left$round.txt ECO_LEFT=$work/left$next.txt ECO_OUT=$work/round$next.odb
    round=$next
done
markers=$(wc -l < "$work/left$round.txt")
antenna_rounds=0
while [ "$markers" -eq 0 ]; do
    apply antenna$antenna_rounds ECO_STEP=antenna ECO_DB=$work/round$round.odb \
        ECO_LEFT=$work/antenna$antenna_rounds.txt
    antennas=$(wc -l < "$work/antenna$antenna_rounds.txt")
    if [ "$antennas" -eq 0 ] || [ $antenna_rounds -ge 3 ]; then
        break
    fi
    next=$((round + 1))
    apply round$next ECO_STEP=route ECO_ROUND=$next ECO_REPAIR=1 ECO_DB=$work/round$round.odb \
        ECO_NETS=$work/antenna$antenna_rounds.txt ECO_LEFT=$work/left$next.txt ECO_OUT=$work/round$next.odb
    round=$next
    markers=$(wc -l < "$work/left$round.txt")
    antenna_rounds=$((antenna_rounds + 1))
done
{
    echo "fixes: $(grep -c "^hold" "$work/fixes.tsv" || true) hold cells, $(grep -c "^split" "$work/fixes.tsv" || true) slew buffers, $(grep -c "^clock" "$work/fixes.tsv" || true) clock pin moves"
    echo "routing rounds: $((round + 1)), of them for antennas: $antenna_rounds"
    echo "nets with router markers after the last round: $markers"
    echo "nets over the antenna rule after the last round: ${antennas:-not checked}"
} > "$BUILD_DIR/reports/eco_summary.txt"
cat "$BUILD_DIR/reports/eco_summary.txt"
if [ "$markers" -ne 0 ] || [ "${antennas:-1}" -ne 0 ]; then
    echo "eco: the routing is not clean" >&2
    exit 1
fi
apply finish ECO_STEP=finish ECO_DB=$work/round$round.odb ECO_OUT=$BUILD_DIR/eco.edited.odb
