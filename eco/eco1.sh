#!/bin/sh
# ECO 1 in rounds on the base's routed database: each round edits and routes, and is then
# timed in a session of its own; the database is written only when no endpoint misses
set -u
results=$1
rounds=${ECO1_ROUNDS:-3}
work=$results/eco1
record=$results/8_eco1_changes.txt
openroad="openroad -no_init -threads 8 -exit"
rm -rf "$work"
rm -f "$results"/8_eco1.*
mkdir -p "$work" || exit 1
[ -f "$results/7_eco.odb" ] && [ -f "$results/7_eco.spef" ] || { echo "FAIL eco1: no base database in $results"; exit 1; }

cp "$results/7_eco.odb" "$work/base.odb"
cp "$results/7_eco.spef" "$work/base.spef"
echo "ECO 1 on $results/7_eco.odb" > "$work/record.txt"
ECO1_TIMED=$work/base $openroad eco/eco1_timing.tcl > "$work/base_timing.log" 2>&1 || { echo "FAIL eco1: base timing"; exit 1; }
{ echo "base timing:"; cat "$work/base.timing"; } >> "$work/record.txt"

input=$work/base.odb
misses=""
round=0
while [ "$round" -lt "$rounds" ]; do
  stem=$work/round$round
  ECO1_INPUT=$input ECO1_OUTPUT=$stem ECO1_ROUND=$round ECO1_MISSES=$misses ECO1_RECORD=$work/record.txt \
    $openroad eco/eco1.tcl > "$stem.log" 2>&1 || { tail -20 "$stem.log"; echo "FAIL eco1: round $round stopped"; exit 1; }
  ECO1_TIMED=$stem $openroad eco/eco1_timing.tcl > "$stem.timing.log" 2>&1 || { echo "FAIL eco1: timing of round $round"; exit 1; }
  {
    echo "round $round timing:"
    cat "$stem.timing"
    echo "round $round: $(grep -c . "$stem.misses") endpoints under 0 ps"
    cat "$stem.misses"
  } >> "$work/record.txt"
  if [ ! -s "$stem.misses" ]; then
    for suffix in odb def v spef; do
      cp "$stem.$suffix" "$results/8_eco1.$suffix" || exit 1
    done
    cp "$work/record.txt" "$record"
    echo "eco1: no endpoint misses after round $round"
    exit 0
  fi
  if ! grep -q '^hold' "$stem.misses"; then
    break
  fi
  input=$stem.odb
  misses=$stem.misses
  round=$((round + 1))
done
cp "$work/record.txt" "$record"
echo "FAIL eco1: endpoints still miss after round $round; no database written"
exit 1
