# Tool command lines, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
TOOL_THREADS ?= 6

# Synthesis: the script reads its inputs from the environment that the Makefile exports.
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = TOP=$(TOP) SYNTH_OUT=$(1) THREADS=$(TOOL_THREADS) RTL_FILES="$(RTL_FILES)" \
	SDC=$(SDC_FUNC) STD_LIB=$(STD_LIB) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) \
	STD_LEF=$(STD_LEF) SRAM_LEFS="$(SRAM_LEFS)" DONT_USE="$(DONT_USE)" \
	$(GATESYN) $(SYNTH_SCRIPT) > $(1)/synthesis.log 2>&1

# Router: one flow script, its log beside the stage's outputs
run_router = $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# The parasitics of the routed stages and of the hand-off come from OpenROAD's extractor, which
# sign-off runs too. laypnr's own
# extraction, on the same rules and cut resistances, gave 6.5% more capacitance and 3.4% less
# resistance and put the slow-corner setup slack 0.21 ns under sign-off's.
run_extraction = $(OPENROAD) -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# The delivered views are timed in OpenROAD's timer, which sign-off runs: on the same netlist, SPEF
# and constraints laypnr's timer gave the narrow outline's slow-corner setup slack 2.3 ps under
# sign-off's, and OpenROAD's gave it to 0.1 ps.
run_timer = $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1

# Pictures come from OpenROAD's viewer, since the router draws none.
run_viewer = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1

# Per-unit cell counts of the netlist
run_cell_counts = $(GATESYN) counts --top $(TOP) --lib $(STD_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) -o $(2) $(1) > /dev/null

# Equivalence of a placed netlist with the RTL
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs
# in the resolved folder with its inputs one level down. With two clocks the pulse rule is off,
# so glitches and crossings are left to the sign-off checks. Scan is held off, and the scan
# outputs, which the RTL ties low, are taken off both sides.
EQCHECK ?= eqcheck
EQCHECK_CLOCKS := core_clk cap_clk
EQCHECK_CONSTANTS := scan_en: 0, test_mode: 0
EQCHECK_REMOVED_PORTS := scan_out
EQCHECK_BUDGET_S ?= 600

quote_list = $(subst $() ,$(,) ,$(foreach item,$(1),'$(item)'))

define run_equivalence
rm -rf $(2)
mkdir -p $(2)/inputs
cp $(STD_LIB) $(SRAM_LIBS) $(2)/inputs/
cp -r $(or $(EQUIV_STAGES),$(SYNTH_DIR)/stages) $(2)/inputs/stages
$(GATESYN) ref --top $(TOP) --lib $(STD_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	$(foreach port,$(EQCHECK_REMOVED_PORTS),--remove-port $(port)) --findings $(2)/inputs/findings.txt \
	-o $(2)/inputs/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1
awk -v top=$(TOP) -v ports="$(EQCHECK_REMOVED_PORTS)" -f tools/remove_ports.awk $(1) > $(2)/inputs/netlist.v
sed -e "s|@TOP@|$(TOP)|" -e "s|@CLOCKS@|$(call quote_list,$(EQCHECK_CLOCKS))|" \
	-e "s|@CONSTANTS@|$(EQCHECK_CONSTANTS)|" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	-e "s|@LIBERTY@|$(call quote_list,$(addprefix inputs/,$(notdir $(STD_LIB) $(SRAM_LIBS))))|" \
	tools/eqcheck_job.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
tail -n 3 $(2)/eqcheck.out
endef

# Equivalence of a layout's netlist with the synthesized netlist that it was built from, register
# by register: $(1) golden netlist, $(2) layout netlist, $(3) folder. Each copy of a clock gate that
# the clock tree made is taken as its original ("cloned_gates: allow", which the pass line names),
# and filler, tap and antenna cells are dropped.
define run_paired_equivalence
rm -rf $(3)
mkdir -p $(3)/inputs
cp $(STD_LIB) $(SRAM_LIBS) $(3)/inputs/
awk -v top=$(TOP) -v ports="$(EQCHECK_REMOVED_PORTS)" -f tools/remove_ports.awk $(1) > $(3)/inputs/golden.v
awk -v top=$(TOP) -v ports="$(EQCHECK_REMOVED_PORTS)" -f tools/remove_ports.awk $(2) > $(3)/inputs/candidate.v
sed -e "s|@TOP@|$(TOP)|" -e "s|@CLOCKS@|$(call quote_list,$(EQCHECK_CLOCKS))|" \
	-e "s|@CONSTANTS@|$(EQCHECK_CONSTANTS)|" -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	-e "s|@LIBERTY@|$(call quote_list,$(addprefix inputs/,$(notdir $(STD_LIB) $(SRAM_LIBS))))|" \
	tools/eqcheck_paired.yaml > $(3)/job.yaml
cd $$(realpath $(3)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
tail -n 1 $(3)/eqcheck.out
endef

# Four-state simulation of a bench: $(1) file list, $(2) top, $(3) plusargs, $(4) log
POPPY ?= poppy
run_four_state = $(POPPY) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(3) > $(4) 2>&1

# Scan flush of a stitched netlist: $(1) file list, $(2) chain lengths, $(3) log
# The kit's cell models run without their timing. Each flop gets one unit of clock-to-Q delay, so
# that a flop behind a clock gate cannot take its neighbour's new value on the same edge.
run_scan_flush = $(POPPY) sim -f $(1) --top scan_flush_tb --seed 1 --timescale 1ns/1ps -nospecify \
	-DUNIT_DELAY=\#1 --threads $(TOOL_THREADS) +chains=$(2) > $(3) 2>&1

# Comparison of two synthesized netlists, register by register: $(1) folder that holds
# inputs/release.v and inputs/changed.v. Registers pair by name, and points.txt lists every
# register input or output whose function differs. A difference ends the checker with 1, which
# is the expected outcome here; any other end but 0 fails.
define run_netlist_comparison
cp $(STD_LIB) $(SRAM_LIBS) $(1)/inputs/
cd $$(realpath $(1)) && { $(EQCHECK) inputs/release.v inputs/changed.v --top $(TOP) \
	$(foreach lib,$(STD_LIB) $(SRAM_LIBS),--lib inputs/$(notdir $(lib))) --paired \
	$(foreach clock,$(EQCHECK_CLOCKS),--clock $(clock)) --const scan_en=0 --const test_mode=0 \
	--report report.json --log eqcheck.log --threads $(TOOL_THREADS) --wall $(EQCHECK_BUDGET_S) > eqcheck.out 2>&1; \
	test $$? -le 1 || { tail -n 20 eqcheck.out; exit 1; }; }
$(PYTHON) tools/comparison_points.py $(1)/report.json > $(1)/points.txt
endef

# Gate-level simulation of a bench: $(1) file list, $(2) top, $(3) start, $(4) plusargs, $(5) log.
# The design under test runs in two states with the kit's cell models and no cell delays. It starts
# from all ones (start "ones") or from a random state drawn with seed N (start "randomN"). A run in
# two states keeps to one thread whatever --threads allows (the table run on the synthesized
# netlist took 373 s at one thread and 361 s at two), so each run gets one and make runs many
# side by side.
GATE_LEVEL_THREADS ?= 1
gate_level_start = $(if $(filter ones,$(1)),1,random:$(patsubst random%,%,$(1)))
run_gate_level = $(POPPY) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify -DUNIT_DELAY= \
	-DFUNCTIONAL --threads $(GATE_LEVEL_THREADS) --build-threads $(GATE_LEVEL_THREADS) \
	--two-state=$(call gate_level_start,$(3)) --two-state-module $(TOP) $(4) > $(5) 2>&1
# The simulator's own notes and warnings in a run's log, which a bench's verdict line precedes
GATE_LEVEL_NOTES := ^poppy: 
