# Copy of a flat netlist in which the outputs named in "ports" become wires of the top module.
# The header may hold one port a line, as the router writes it, or several, as synthesis does.

BEGIN {
  count = split(ports, names, " ")
}

function print_header() {
  header = 0
  for (i = 1; i <= count; i++) {
    gsub("\n[ ]*" names[i] ",", "", text)
    gsub(", *" names[i] ",", ",", text)
    gsub(",[ \n]*" names[i] "\\);", ");", text)
  }
  print text
}

header {
  text = text "\n" $0
  if ($0 ~ /\);/) print_header()
  next
}

$1 == "module" && ($2 == top || index($2, top "(") == 1) {
  header = 1
  text = $0
  if ($0 ~ /\);/) print_header()
  next
}

$1 == "output" {
  for (i = 1; i <= count; i++) {
    if ($NF == names[i] ";") sub(/output/, "wire")
  }
}

{ print }
