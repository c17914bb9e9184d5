#!/bin/sh
# Writes a copy of a routed DEF with four clock faults that the clock tree report must find:
# clk0 of u_work_bank0 open, clk1 of u_queue_high moved onto the core_clk port's net, the clock
# pin of the capture flop u_capture_pipe/stage2_valid open, and 1.2 mm of met3 added to the net
# of the hub core_clk_hub_1_1, as a detour of the router would add it, which takes that stage's
# slew at ss far over 0.35 ns. The routed wires stay as they were otherwise.
set -eu
routed=$1
faulty=$2

awk '
  function cut(text) {
    at = index($0, text)
    if (at) { $0 = substr($0, 1, at - 1) substr($0, at + length(text)) }
    return at
  }
  /^NETS/ { in_nets = 1 }
  /^END NETS/ { in_nets = 0 }
  in_nets && /^    - / { net = $2 }
  in_nets {
    opened += cut(" ( u_work_bank0/u_macro clk0 )") > 0
    opened += cut(" ( u_capture_pipe/stage2_valid$_DFF_PP0_ CLK )") > 0
    moved += cut(" ( u_queue_high/u_macro clk1 )") > 0
    port = "- core_clk ( PIN core_clk )"
    at = index($0, port)
    if (at) {
      $0 = substr($0, 1, at + length(port) - 1) " ( u_queue_high/u_macro clk1 )" substr($0, at + length(port))
      joined++
    }
  }
  { print }
  # The detour leaves a point of a straight met3 segment of the hub net towards the middle of the die.
  in_nets && net == "core_clk_hub_1_1_out" && !detour && match($0, /^ +NEW met3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) {
    split(substr($0, RSTART, RLENGTH), word, " ")
    x = word[4]
    y = word[5]
    end_x = x > 1100000 ? x - 1200000 : x + 1200000
    print "      NEW met3 ( " x " " y " ) ( " end_x " * )"
    detour = 1
  }
  END { if (opened != 2 || moved != 1 || joined != 1 || detour != 1) exit 1 }
' "$routed" > "$faulty" || { echo "make_faulty_def: a pin or wire to change was not found exactly once" >&2; exit 1; }

grep -qF -- "- core_clk ( PIN core_clk ) ( u_queue_high/u_macro clk1 )" "$faulty"
