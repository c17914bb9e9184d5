#!/bin/sh
# Writes a copy of the block's abstract with four faults that the abstract check must find: the
# pin host_result_tvalid gone, the VSS pin moved to met4, met3 no longer blocked and met5 blocked
# over the whole outline.
set -eu
good=$1
faulty=$2

awk '
  /^  PIN host_result_tvalid$/ { skip = 1; removed++ }
  skip { if ($0 ~ /^  END host_result_tvalid$/) skip = 0; next }
  /^  PIN VSS$/ { in_vss = 1 }
  in_vss && /LAYER met5 ;/ { sub(/met5/, "met4"); moved++ }
  in_vss && /^  END VSS$/ { in_vss = 0 }
  /^MACRO / { macro = 1 }
  macro && /^  SIZE / { width = $2; height = $4 }
  /^  OBS$/ { in_obs = 1 }
  in_obs && /LAYER met3 ;/ { drop = 1; opened++; next }
  in_obs && drop && /RECT/ { next }
  in_obs && /LAYER/ { drop = 0 }
  in_obs && /^  END$/ {
    print "    LAYER met5 ;"
    print "     RECT  0 0 " width " " height " ;"
    in_obs = 0
    blocked++
  }
  { print }
  END { if (removed != 1 || moved < 1 || opened != 1 || blocked != 1) exit 1 }
' "$good" > "$faulty" || { echo "make_faulty_lef: a part to change was not found" >&2; exit 1; }
