#!/bin/sh
# Checks the clock report's verdict on tables from set_latest.sh, judged with the project's list.
# With VALUE equal to FIGURE, the figure that the list's row clock_insertion_bound_VARIANT gives,
# the verdict must pass with the bound open. With a later VALUE, or with no row (FIGURE '-'), it must
# fail on the bound alone, and say by how much where there is a row. In every case the 3.0 ns limit
# of the insertion item must pass and the verdict must end on its closing line.
# usage: check.sh VERDICT_LOG STATUS VALUE FIGURE VARIANT
set -u
log=$1
status=$2
value=$3
figure=$4
variant=$5
key=clock_insertion_bound_$variant
shown=$(printf '%.3f' "$value")
item="core_clk's latest sink at ss_100C_1v60 $shown ns (at most 15% over the shortest, 2.25 ns: 2.587 ns)"
misses=0
miss() {
  echo "MISS $value ns: $1"
  misses=$((misses + 1))
}

grep -q "^clock_tree $variant: " "$log" || miss "the verdict has no closing line"
grep -qF "PASS core_clk's latest sink at ss_100C_1v60 $shown ns at " "$log" || miss "the 3.0 ns limit does not pass at $shown ns"
failed=$(sed -n 's/^FAIL .*\[\([a-z0-9_]*\)\]$/\1/p' "$log" | sort -u | tr '\n' ' ')
if [ "$value" = "$figure" ]; then
  [ "$status" -eq 0 ] || miss "exit status $status, want 0"
  [ -z "$failed" ] || miss "failures $failed, want none"
  grep -qF "OPEN $item [$key: up to: $figure ns;" "$log" || miss "no OPEN line of $key up to $figure ns"
else
  [ "$status" -ne 0 ] || miss "exit status 0, want a failure"
  [ "$failed" = "$key " ] || miss "failures '$failed', want '$key '"
  if [ "$figure" = "-" ]; then
    want="FAIL $item [$key]"
  else
    want="FAIL $item; $shown ns is over the $figure ns that its pending row lists [$key]"
  fi
  grep -qxF "$want" "$log" || miss "no line '$want'"
fi
if [ "$misses" -eq 0 ]; then
  echo "pass $value ns: exit $status, $(grep -E "^(OPEN|FAIL) core_clk's latest sink" "$log" | cut -c1-160)"
fi
[ "$misses" -eq 0 ]
