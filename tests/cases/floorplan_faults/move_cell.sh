#!/bin/sh
# Writes a copy of a DEF in which one component is placed at another x (in DEF units), its y and
# orientation kept. Fails unless the component is found exactly once.
# usage: move_cell.sh IN.def OUT.def NAME X
set -eu
awk -v name="$3" -v x="$4" '
  /^COMPONENTS/ { in_components = 1 }
  /^END COMPONENTS/ { in_components = 0 }
  in_components && $1 == "-" && $2 == name {
    if (!sub(/PLACED \( [0-9]+ /, "PLACED ( " x " ")) exit 2
    moved++
  }
  { print }
  END { if (moved != 1) exit 1 }
' "$1" > "$2" || { echo "move_cell: $3 was not found exactly once with a placement" >&2; exit 1; }
