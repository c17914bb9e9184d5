#!/bin/sh
# usage: prove_release.sh OUT_DIR [RTL_DIR]
# Proves release 2.1's RTL (RTL_DIR, rtl/ by default) against release 1.1's, with release 2.1's three
# mends applied to it, with every clock gate
# taken as a load enable. Exits 0 when everything is proved, 1 on a counterexample and 2 when a
# proof is undecided, missing or cannot run.
out=$1
here=$(realpath "$(dirname "$0")")
root=$(realpath "$here/../..")
new_rtl=$(realpath "${2:-$root/rtl}")
seconds=${PROOF_SECONDS:-1800}
jobs=${PROOF_JOBS:-4}
top=collision_resolver
release_commit=5ce4cdd
macros="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
registers='t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$ff'

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
old=$out/release_1.1
new=$out/release_2.1
mkdir -p "$old" "$new/rtl"

# Release 1.1 comes from the history, so a checkout without it cannot run the proof.
if ! git -C "$root" rev-parse -q --verify "$release_commit^{commit}" > /dev/null 2>&1; then
  echo "UNDECIDED release equivalence: commit $release_commit (release 1.1) is not in this checkout"
  exit 2
fi
git -C "$root" archive "$release_commit" rtl | tar -x -C "$old" || exit 2

# Release 2.1 mends three defects that release 1.1 has as well. Each mend is the reverse of its
# defect patch, which must apply to release 1.1 as it stands, so that the proof below compares the
# clock gates and nothing else.
for defect in defect_reset_remainder defect_decision_settings defect_tick_access; do
  patch -s -R -p1 --fuzz=0 -d "$old" -i "$root/tests/mutants/$defect.patch" > "$old/$defect.log" 2>&1 || {
    echo "UNDECIDED release equivalence: the mend of $defect does not apply to release 1.1"
    exit 2
  }
done
cp "$new_rtl"/*.sv "$new/rtl/" || exit 2

# Release 2.1 declares the register arrays whose entries sit behind gates of their own as packed
# arrays, so that no tool takes them for memories with a write port on each gated clock. Release
# 1.1's declarations of the same arrays are read packed too, which changes no indexing, so that
# both releases name their bits alike. Each declaration must be found exactly once.
packed_arrays="window_ingress.sv|logic [60:0] descriptor_entry [3];|logic [2:0][60:0] descriptor_entry;
window_ingress.sv|logic [60:0] bank_descriptor [2];|logic [1:0][60:0] bank_descriptor;
window_ingress.sv|logic [34:0] error_entry [4];|logic [3:0][34:0] error_entry;
window_ingress.sv|logic [23:0] staged_fields [3];|logic [2:0][23:0] staged_fields;
result_queue.sv|logic [63:0] buffer_word [3];|logic [2:0][63:0] buffer_word;"
echo "$packed_arrays" | while IFS='|' read -r file unpacked packed; do
  count=$(grep -cF "  $unpacked" "$old/rtl/$file")
  if [ "$count" -ne 1 ]; then
    echo "UNDECIDED release equivalence: release 1.1's $file declares '$unpacked' $count times"
    exit 2
  fi
  grep -qF "  $packed" "$new_rtl/$file" || { echo "UNDECIDED release equivalence: release 2.1's $file lacks '$packed'"; exit 2; }
  awk -v from="  $unpacked" -v to="  $packed" '$0 == from { $0 = to } { print }' "$old/rtl/$file" > "$old/rtl/$file.packed" &&
    mv "$old/rtl/$file.packed" "$old/rtl/$file"
done || exit 2

# Both releases take the stand-in gate in place of their own.
for release in "$old" "$new"; do
  if [ ! -f "$release/rtl/clock_gate.sv" ]; then
    echo "UNDECIDED release equivalence: no clock_gate.sv in $release/rtl"
    exit 2
  fi
  rm "$release/rtl/clock_gate.sv"
done

blackboxes=""
for name in $macros; do
  blackboxes="$blackboxes --blackboxed-module $name"
done
sources="$here/clock_gate_pass.sv $root/tests/scan/sram_stubs.v"

# Clock gates of each release, one line per instance: path, module, instance in that module
for release in "$old" "$new"; do
  yosys -q -l "$release/gates.log" -p "read_slang --keep-hierarchy --ignore-assertions --top $top \
      $release/rtl/*.sv $sources $blackboxes; tee -q -o $release/gate_cells.txt select -list t:clock_gate*" \
      > /dev/null 2>&1 || { echo "UNDECIDED release equivalence: reading $release/rtl failed ($release/gates.log)"; exit 2; }
  awk -F/ -v top=$top '{
    module = $1
    sub(/[$].*/, "", module)
    prefix = ""
    if ($1 ~ /[$]/) {
      prefix = $1
      sub(/^[^$]*[$]/, "", prefix)
      sub("^" top "[.]?", "", prefix)
    }
    print (prefix == "" ? $2 : prefix "." $2), module, $2
  }' "$release/gate_cells.txt" | sort > "$release/gates.txt"
  cut -d' ' -f1 "$release/gates.txt" > "$release/gate_paths.txt"
done
shared=$(comm -12 "$old/gate_paths.txt" "$new/gate_paths.txt")
added=$(comm -13 "$old/gate_paths.txt" "$new/gate_paths.txt")
dropped=$(comm -23 "$old/gate_paths.txt" "$new/gate_paths.txt")
echo "clock gates in both releases, enables compared: $(echo $shared | wc -w)"
echo "clock gates only in release 2.1, rules proved below: $(echo $added | wc -w)"
for path in $dropped; do
  echo "clock gate only in release 1.1: $path"
done

failed=0
undecided=0

# Rules of the new gates
# Each module that holds a new gate needs gate_rules/MODULE.sv, which binds gate_rule into the
# module for every such gate, with the gate's enable written as INSTANCE.enable. The module's own
# assertions are left out, since its inputs are free here.
modules=""
for path in $added; do
  module=$(awk -v path="$path" '$1 == path { print $2 }' "$new/gates.txt")
  instance=$(awk -v path="$path" '$1 == path { print $3 }' "$new/gates.txt")
  if ! grep -qwF "$instance.enable" "$here/gate_rules/$module.sv" 2> /dev/null; then
    echo "NO PROOF gate $path: gate_rules/$module.sv has no rule on $instance.enable"
    undecided=1
  fi
  case " $modules " in
    *" $module "*) ;;
    *) modules="$modules $module" ;;
  esac
done

for module in $modules; do
  test -f "$here/gate_rules/$module.sv" || continue
  rules=$out/gate_rules/$module
  mkdir -p "$rules"
  cat > "$rules/proof.sby" <<END
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top $module $new/rtl/*.sv $sources $here/gate_rule.sv $here/gate_rules/$module.sv
hierarchy -top $module
proc
flatten
chformal -remove t:\$check a:src=*gate_rule.sv* %d
END
  start=$(date +%s)
  (cd "$rules" && timeout "$seconds" sby -f proof.sby > sby.log 2>&1)
  seconds_taken=$(( $(date +%s) - start ))
  gates=$(awk -v module="$module" '$2 == module { print $1 }' "$new/gates.txt" | grep -cxF "$added")
  if grep -q "DONE (PASS" "$rules/sby.log"; then
    echo "PROVED gate rules of $module ($gates new gates) in $seconds_taken s"
  elif grep -q "DONE (FAIL" "$rules/sby.log"; then
    assertion=$(grep -o 'failed assertion .*' "$rules/sby.log" | head -n 1 | sed 's| at .*/| at |')
    echo "COUNTEREXAMPLE gate rules of $module: $assertion ($rules)"
    failed=1
  else
    echo "UNDECIDED gate rules of $module after $seconds_taken s ($rules/sby.log)"
    undecided=1
  fi
done

# Both releases flattened for the equivalence
# The macro instances become ports (inputs for their outputs, outputs for their inputs), and so do
# the enables of the gates that both releases hold. Arrays are read as plain registers, because
# memory mapping named the words of one array differently in the two releases once its writes were
# split. The memory passes then only turn the table lookups into logic, since the partitioning
# crashed on them. Only ports and register outputs keep their names, because those are the points
# that the partitions are cut at.
expose_enables=""
for path in $shared; do
  expose_enables="$expose_enables w:$path.enable w:$path.test_enable"
done
for release in "$old" "$new"; do
  cat > "$release/prepare.ys" <<END
read_slang --ignore-assertions --no-implicit-memories --top $top $release/rtl/*.sv $sources $blackboxes
hierarchy -top $top
proc -norom
flatten
select -set registers $registers
tee -q -o $release/registers.txt select -list @registers %co1:+[Q] w:* %i
${expose_enables:+expose$expose_enables}
expose -evert t:sky130_sram_*
memory -nomap -nowiden
memory_map -formal
opt_clean
select -set registers $registers
select -set register_outputs @registers %co1:+[Q] w:* %i
tee -q -o $release/registers_kept.txt select -list @register_outputs
rename -hide w:* x:* %d @register_outputs %d
opt_clean
write_rtlil $release/design.il
END
  yosys -q -l "$release/prepare.log" "$release/prepare.ys" > /dev/null 2>&1 || \
    { echo "UNDECIDED release equivalence: preparing $release failed ($release/prepare.log)"; exit 2; }
  sed -n "s|^$top/||p" "$release/registers.txt" | grep -v '^[$]' | sort -u > "$release/register_names.txt"
  sed -n "s|^$top/||p" "$release/registers_kept.txt" | grep -v '^[$]' | sort -u > "$release/kept_names.txt"
  awk -v top="\\$top" '$1 == "module" { inside = ($2 == top) }
    inside && $1 == "wire" && ($(NF-2) == "input" || $(NF-2) == "output") { print $NF, $(NF-2), ($2 == "width" ? $3 : 1) }' \
    "$release/design.il" | sort > "$release/ports.txt"
done

echo "register names of release 1.1 found in release 2.1:" \
  "$(comm -12 "$old/register_names.txt" "$new/register_names.txt" | wc -l) of $(wc -l < "$old/register_names.txt")"
for name in $(comm -13 "$old/register_names.txt" "$new/register_names.txt"); do
  if grep -qxF "$name" "$new/kept_names.txt"; then
    echo "register only in release 2.1: $name, read by logic and compared inside its partition"
  else
    echo "register only in release 2.1: $name, drives nothing once the gates pass their clocks"
  fi
done

# Every port of one release must be a port of the other, with the same direction and width.
if ! cmp -s "$old/ports.txt" "$new/ports.txt"; then
  echo "COUNTEREXAMPLE release equivalence: the ports differ (< release 1.1, > release 2.1)"
  diff "$old/ports.txt" "$new/ports.txt" | grep '^[<>]' | head -n 20
  failed=1
else
  echo "ports compared: $(wc -l < "$new/ports.txt"), of which $(grep -c '[.]u_macro[.]' "$new/ports.txt") macro pins"

  # Yosys's own SAT solver takes each partition first and SBY on smtbmc with Z3 takes what it
  # leaves, so no partition runs on Yices.
  cat > "$out/release.eqy" <<END
[gold]
read_rtlil $old/design.il

[gate]
read_rtlil $new/design.il

[match *]
gold-nomatch /[$].*/

[strategy sat]
use sat
depth 5
timeout 60

[strategy sby]
use sby
depth 5
engine smtbmc z3
timeout 600
END
  start=$(date +%s)
  (cd "$out" && timeout "$seconds" eqy -f -j "$jobs" -d equivalence release.eqy > eqy.log 2>&1)
  seconds_taken=$(( $(date +%s) - start ))

  # The last strategy's status is each partition's verdict.
  partitions=0
  by_sat=0
  by_sby=0
  not_equal=""
  open=""
  for name in $(awk '{ print $2 }' "$out/equivalence/partition.list" 2> /dev/null); do
    partitions=$((partitions + 1))
    status=$out/equivalence/strategies/$name
    grep -q '^PASS' "$status/sat/status" 2> /dev/null && by_sat=$((by_sat + 1))
    grep -qx 'PASS' "$status/sby/status" 2> /dev/null && by_sby=$((by_sby + 1))
    case $(cat "$status/sby/status" 2> /dev/null) in
      PASS*) ;;
      FAIL*) not_equal="$not_equal ${name#$top.}" ;;
      *) open="$open ${name#$top.}" ;;
    esac
  done
  if grep -q "DONE (PASS" "$out/eqy.log" && [ "$partitions" -gt 0 ] && [ -z "$not_equal$open" ]; then
    echo "PROVED release equivalence: $partitions partitions ($by_sat by SAT, $by_sby by smtbmc z3) in $seconds_taken s"
  elif [ "$partitions" -eq 0 ]; then
    echo "UNDECIDED release equivalence after $seconds_taken s: no partitions ($(grep -m 1 ERROR "$out/eqy.log"))"
    undecided=1
  elif [ -n "$not_equal" ]; then
    echo "COUNTEREXAMPLE release equivalence: partitions" $(echo $not_equal | tr ' ' '\n' | head -n 40) \
      "($(echo $not_equal | wc -w) of $partitions, $out/equivalence)"
    failed=1
  else
    echo "UNDECIDED release equivalence after $seconds_taken s: partitions" $(echo $open | tr ' ' '\n' | head -n 40) \
      "($(echo $open | wc -w) open of $partitions, $out/eqy.log)"
    undecided=1
  fi
fi

echo "UNPROVEN: a macro port whose clock stops after an edge that registered its chip select high" \
  "(deselected) does nothing until its next edge, as it would if clocked with the port idle. That" \
  "rests on the kit-derived models in tb/models and the benches."
echo "UNPROVEN: the gating cell itself (latch and AND) and the timing of its enable, which sign-off's" \
  "clock-gating checks cover."

if [ "$failed" -ne 0 ]; then
  exit 1
elif [ "$undecided" -ne 0 ]; then
  exit 2
fi
exit 0
