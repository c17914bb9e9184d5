#!/bin/sh
# Copies the clock report's sink tables, tree structure and trunk table from SOURCE to OUT and sets
# the latency of one row, the first of core_clk's latest sinks at ss_100C_1v60 in the functional
# mode, to VALUE ns; every other row stays as it is. Fails unless VALUE is at least the latest
# core_clk sink of either mode, so that it becomes the latest, and unless exactly one row changed.
# usage: set_latest.sh SOURCE OUT VALUE
set -eu
source=$1
out=$2
value=$3
func=sinks_ss_100C_1v60_func.txt

rm -rf "$out"
mkdir -p "$out"
cp "$source"/sinks_*.txt "$source"/structure.txt "$source"/trunk.txt "$out"/

latest=$(awk '$1 == "core_clk" && $3 ~ /^[0-9.]+$/ && $3 + 0 > max { max = $3 + 0 } END { printf "%.4f", max }' \
  "$source"/sinks_ss_100C_1v60_func.txt "$source"/sinks_ss_100C_1v60_shift.txt)
awk -v value="$value" -v latest="$latest" 'BEGIN { exit !(value + 0 >= latest + 0 && latest + 0 > 0) }' || {
  echo "set_latest: $value ns is not at or after the latest core_clk sink, $latest ns" >&2
  exit 1
}
awk -v value="$value" -v latest="$latest" '
  !done && $1 == "core_clk" && $3 ~ /^[0-9.]+$/ && sprintf("%.4f", $3) == latest {
    $3 = sprintf("%.4f", value)
    done = 1
  }
  { print }
' "$source/$func" > "$out/$func"
changed=$(diff "$source/$func" "$out/$func" | grep -c "^>" || true)
[ "$changed" -eq 1 ] || { echo "set_latest: $changed rows changed, not one" >&2; exit 1; }
