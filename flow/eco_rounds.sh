#!/bin/sh
# The ECO stage in rounds. Its route moves untouched neighbours too (19 endpoints by up to
# 0.5 ps in eco-hold-test-15b), so each round is timed on its own extracted wires by
# flow/eco_left.tcl, and a hold miss that the round leaves and that no round has already
# given up for want of setup slack goes to another round, up to ECO_ROUNDS.
set -u
results=$1
logs=$2
rounds=${ECO_ROUNDS:-3}
record=$results/7_eco_changes.txt
round=0
suffix=""
while :; do
  ECO_ROUND=$round ECO_RESULTS=$results openroad -no_init -threads 8 -log "$logs/7_eco$suffix.log" \
    -exit "$FLOW_DIR/eco.tcl" || { echo "eco: round $round stopped"; exit 1; }
  ECO_RESULTS=$results openroad -no_init -threads 8 -log "$logs/7_eco_left$suffix.log" \
    -exit "$FLOW_DIR/eco_left.tcl" || { echo "eco: timing of round $round stopped"; exit 1; }
  sed -n 's/^no delay cell ahead of \([^ ]*\) .*/\1/p' "$record" | sort -u > "$results/7_eco_given_up.txt"
  # only the left lines of this round count: they follow its last 'eco round' line
  awk '/^eco round / {n = 0; delete pins} $1 == "left" && $2 == "hold" {pins[$NF] = 1}
       END {for (pin in pins) print pin}' "$record" | sort -u > "$results/7_eco_left_hold.txt"
  mendable=$(comm -23 "$results/7_eco_left_hold.txt" "$results/7_eco_given_up.txt" | wc -l)
  echo "eco: round $round leaves $(grep -c . "$results/7_eco_left_hold.txt") hold misses, $mendable not yet given up"
  if [ "$mendable" -eq 0 ]; then
    exit 0
  fi
  round=$((round + 1))
  suffix=_round$round
  if [ "$round" -ge "$rounds" ]; then
    echo "eco: $mendable hold misses left after $rounds rounds"
    exit 0
  fi
done
