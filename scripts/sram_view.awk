# Copy of an SRAM Liberty view for the flow. The view asks for 0.04 ns at the address and mask
# inputs, which no cell of the library drives; the copy holds every input but the clocks to the
# slew given as -v slew=NS instead. It fails unless it finds the seven inputs of a 1rw1r macro.
/^[ \t]*(bus|pin)[ \t]*\(/ {
  match($0, /\([^)]*\)/)
  group = substr($0, RSTART + 1, RLENGTH - 2)
}
/^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;/ { next }
{ print }
/^[ \t]*direction[ \t]*:[ \t]*input[ \t]*;/ && group !~ /^clk/ {
  print "        max_transition : " slew " ;"
  held++
}
END {
  if (slew == "" || held != 7) {
    print "sram_view.awk: held " held + 0 " inputs at slew '" slew "', expected 7" > "/dev/stderr"
    exit 1
  }
}
