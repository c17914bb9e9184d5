# collision_resolver

TOP := collision_resolver
VARIANT ?= base
BUILD := build
FLOW_BUILD := $(BUILD)/flow
# A comma, for arguments of call
, := ,

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place groute cts repair route eco gds supply-feeds supply-feeds-update supply-feeds-fails check-floorplan check-floorplan-fails ci-flow ci readme-picture xcheck xcheck-fails scan-flush scan-flush-fails ci-scan FORCE \
	model-test generated unit equiv signoff-function signoff-early ci-equiv ci-early ci-floorplan \
	compare-pins compare-pins-fails signoff signoff-full
all: place

include tools/tools.mk

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
STD_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_MACROS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
STD_LIB := $(STD_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(STD_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(STD_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF := $(STD_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
STD_LEF := $(STD_CELLS)/lef/sky130_fd_sc_hd.lef
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(SRAM_MACROS)/lef/$(name).lef)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedfx* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* \
	sky130_fd_sc_hd__dlclkp_*

# The SRAM views ask for 40 ps at their address and mask pins, which no cell of the library
# drives. The flow reads copies that hold every SRAM input but the clocks to SRAM_INPUT_SLEW, about
# what a buffer beside the macro gives at the slow corner through its wire (the specification,
# section Floorplan), and make sram-slew measures it on the delivered views.
SRAM_INPUT_SLEW := 0.1
VIEWS := $(FLOW_BUILD)/views
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name)_TT_1p8V_25C.lib)
$(VIEWS)/%.lib: $(SRAM_MACROS)/lib/%.lib scripts/sram_view.awk
	@mkdir -p $(@D)
	awk -v slew=$(SRAM_INPUT_SLEW) -f scripts/sram_view.awk $< > $@

# The layout reads the flow platform's technology and cell LEFs, as sign-off does. With the kit's
# own technology LEF, which adds the licon cut layer, the antenna check of the router took about a
# quarter of a long met4 wire's side area (a ratio of 1,706 against 6,371 on one capture-bus net)
# and passed nets that break the rule.
LAYOUT_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
LAYOUT_STD_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# The SRAM LEFs give their inputs no gate area, so the antenna rules would pass over every net
# into a macro. The layout reads copies in which each input has 0.06 um2, about one small gate.
SRAM_LAYOUT_LEFS := $(foreach name,$(SRAM_NAMES),$(VIEWS)/$(name).lef)
$(VIEWS)/%.lef: $(SRAM_MACROS)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Design
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Stamps
# A stage runs again only when the content of its inputs changes. Each stamp holds a hash of the
# inputs' content and is rewritten only when that hash moves.
define update_stamp
	@mkdir -p $(@D)
	@( echo "$(2)"; sha256sum $(filter-out FORCE,$(1)) ) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Synthesis
SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) FORCE
	$(call update_stamp,$^,$(DONT_USE))

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR))

synth: $(NETLIST)

# Layout
LAYOUT_DIR := $(FLOW_BUILD)/$(VARIANT)
FLOW_ENV = TOP=$(TOP) VARIANT=$(VARIANT) FLOW_DIR=flow FLOW_OUT=$(LAYOUT_DIR) NETLIST=$(NETLIST) \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) STD_LIB=$(STD_LIB) FAST_LIB=$(FAST_LIB) TYPICAL_LIB=$(TYPICAL_LIB) \
	SRAM_LIBS="$(SRAM_LIBS)" \
	TECH_LEF=$(LAYOUT_TECH_LEF) STD_LEF=$(LAYOUT_STD_LEF) SRAM_LEFS="$(SRAM_LAYOUT_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR)
COMMON_FLOW := flow/setup.tcl flow/keepouts.tcl $(SDC_FUNC) $(SRAM_LIBS) $(LAYOUT_TECH_LEF) $(LAYOUT_STD_LEF) $(SRAM_LAYOUT_LEFS)

$(LAYOUT_DIR)/2_floorplan.stamp: $(NETLIST) $(COMMON_FLOW) flow/floorplan.tcl flow/pins.tcl \
		flow/power_grid.tcl flow/scan_swap.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/3_place.stamp: $(LAYOUT_DIR)/2_floorplan.odb $(COMMON_FLOW) flow/place.tcl \
		flow/regions.tcl flow/scan_stitch.tcl flow/reports.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/4_groute.stamp: $(LAYOUT_DIR)/3_place.odb $(COMMON_FLOW) flow/groute.tcl \
		flow/reports.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

# Clock trees, repair behind them in both modes and corners, and the route
SCENE_FLOW := $(COMMON_FLOW) $(SDC_SHIFT) $(FAST_LIB) flow/scenes.tcl flow/reports.tcl

$(LAYOUT_DIR)/4_cts.stamp: $(LAYOUT_DIR)/3_place.odb $(COMMON_FLOW) flow/cts.tcl flow/clock_balance.tcl \
		flow/reports.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/5_repair.stamp: $(LAYOUT_DIR)/4_cts.odb $(SCENE_FLOW) flow/repair.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/6_route.stamp: $(LAYOUT_DIR)/5_repair.odb $(SCENE_FLOW) flow/route.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

# Parasitics of a routed stage at each corner, extracted from its DEF as sign-off extracts them
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX_RULES := $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
EXTRACT_ENV = KIT_TECH_LEF=$(TECH_LEF) RCX_RULES_DIR=$(RCX_RULES_DIR) $(FLOW_ENV)
ROUTED_STAGES := 6_route 6_eco_first 6_power 6_eco_second 6_trunk_first 6_eco
ROUTED_SPEFS := $(foreach stage,$(ROUTED_STAGES),$(LAYOUT_DIR)/$(stage)_ss_100C_1v60.spef)

$(ROUTED_SPEFS): $(LAYOUT_DIR)/%_ss_100C_1v60.spef: $(LAYOUT_DIR)/%.odb flow/extract.tcl $(TECH_LEF)
	STAGE=$* $(EXTRACT_ENV) $(call run_extraction,flow/extract.tcl,$(LAYOUT_DIR)/$*_extract.log) || \
		{ tail -n 20 $(LAYOUT_DIR)/$*_extract.log; exit 1; }

# Repair on the routed wires in three rounds, with power recovery after the first
# Each stage reads the parasitics of the stage before it at both corners. Power recovery sizes
# down cells wherever setup keeps POWER_SETUP_MARGIN at the slow corner. A round's reroute of the
# nets it changed is judged only by the next round: in run T10 the second round's reroute took a
# net of the first outline round the pin's channel, about 1.5 mm for 0.15 mm, to 0.85 ns of slew
# at sign-off (run S33), so a third round follows it.
POWER_SETUP_MARGIN ?= 0.35
STAGE_FLOW := $(SCENE_FLOW) flow/changes.tcl

$(LAYOUT_DIR)/6_eco_first.stamp: $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/6_route_ss_100C_1v60.spef $(STAGE_FLOW) \
		flow/eco.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/6_power.stamp: $(LAYOUT_DIR)/6_eco_first.odb $(LAYOUT_DIR)/6_eco_first_ss_100C_1v60.spef $(STAGE_FLOW) \
		flow/power.tcl FORCE
	$(call update_stamp,$^,$(VARIANT) $(POWER_SETUP_MARGIN))

$(LAYOUT_DIR)/6_eco_second.stamp: $(LAYOUT_DIR)/6_power.odb $(LAYOUT_DIR)/6_power_ss_100C_1v60.spef $(STAGE_FLOW) \
		flow/eco.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/6_eco_third.stamp: $(LAYOUT_DIR)/6_eco_second.odb $(LAYOUT_DIR)/6_eco_second_ss_100C_1v60.spef $(STAGE_FLOW) \
		flow/eco.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

# The core_clk trunk's branch copies come off their hubs on the routed layout, and the heads that
# move are balanced on the wires as sign-off extracts them (specification, section Clocking). A
# new tree without copies moved the whole route (run T14); this ECO routes only the nets it changes.
TRUNK_FLOW := $(STAGE_FLOW) flow/eco_procs.tcl flow/clock_balance.tcl

$(LAYOUT_DIR)/6_trunk_first.stamp: $(LAYOUT_DIR)/6_eco_third.odb $(TRUNK_FLOW) flow/trunk_eco.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/6_eco.stamp: $(LAYOUT_DIR)/6_trunk_first.odb $(LAYOUT_DIR)/6_trunk_first_ss_100C_1v60.spef $(TRUNK_FLOW) \
		flow/trunk_balance.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/6_eco_first.odb: $(LAYOUT_DIR)/6_eco_first.stamp
	ECO_FROM=6_route ECO_TO=6_eco_first $(FLOW_ENV) $(call run_router,flow/eco.tcl,$(LAYOUT_DIR)/6_eco_first.log)

$(LAYOUT_DIR)/6_power.odb: $(LAYOUT_DIR)/6_power.stamp
	ECO_FROM=6_eco_first ECO_TO=6_power POWER_SETUP_MARGIN=$(POWER_SETUP_MARGIN) $(FLOW_ENV) \
		$(call run_router,flow/power.tcl,$(LAYOUT_DIR)/6_power.log)

$(LAYOUT_DIR)/6_eco_second.odb: $(LAYOUT_DIR)/6_eco_second.stamp
	ECO_FROM=6_power ECO_TO=6_eco_second $(FLOW_ENV) $(call run_router,flow/eco.tcl,$(LAYOUT_DIR)/6_eco_second.log)

$(LAYOUT_DIR)/6_eco_third.odb: $(LAYOUT_DIR)/6_eco_third.stamp
	ECO_FROM=6_eco_second ECO_TO=6_eco_third $(FLOW_ENV) $(call run_router,flow/eco.tcl,$(LAYOUT_DIR)/6_eco_third.log)

$(LAYOUT_DIR)/6_trunk_first.odb: $(LAYOUT_DIR)/6_trunk_first.stamp
	ECO_FROM=6_eco_third ECO_TO=6_trunk_first $(FLOW_ENV) $(call run_router,flow/trunk_eco.tcl,$(LAYOUT_DIR)/6_trunk_first.log)

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.stamp
	ECO_FROM=6_trunk_first ECO_TO=6_eco $(FLOW_ENV) $(call run_router,flow/trunk_balance.tcl,$(LAYOUT_DIR)/6_eco.log)

# Timing, clock and electrical reports of each stage on its own extracted wires, the typical
# corner in a session of its own
STAGE_REPORTS := $(foreach stage,6_eco_first 6_power 6_eco,$(LAYOUT_DIR)/$(stage)_scenes.rpt)
$(STAGE_REPORTS): $(LAYOUT_DIR)/%_scenes.rpt: $(LAYOUT_DIR)/%_ss_100C_1v60.spef $(SCENE_FLOW) flow/stage_timing.tcl
	STAGE=$* REPORT_SPEEDS="slow fast" $(FLOW_ENV) $(call run_router,flow/stage_timing.tcl,$(LAYOUT_DIR)/$*_report.log) || \
		{ tail -n 20 $(LAYOUT_DIR)/$*_report.log; exit 1; }
	STAGE=$* REPORT_SPEEDS=typical $(FLOW_ENV) $(call run_router,flow/stage_timing.tcl,$(LAYOUT_DIR)/$*_report_typical.log) || \
		{ tail -n 20 $(LAYOUT_DIR)/$*_report_typical.log; exit 1; }

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.stamp
	$(FLOW_ENV) $(call run_router,flow/$(word 2,$(subst _, ,$*)).tcl,$(LAYOUT_DIR)/$*.log)

# Shift-mode constraints on the placed design
$(LAYOUT_DIR)/3_place_shift.stamp: $(LAYOUT_DIR)/3_place.odb $(SDC_SHIFT) flow/setup.tcl flow/check_shift.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/3_place_shift_timing.rpt: $(LAYOUT_DIR)/3_place_shift.stamp
	$(FLOW_ENV) $(call run_router,flow/check_shift.tcl,$(LAYOUT_DIR)/3_place_shift.log)

# Pictures
$(LAYOUT_DIR)/%_picture.stamp: $(LAYOUT_DIR)/%.odb flow/picture.tcl flow/picture_views.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%_picture.stamp
	STAGE=$* $(FLOW_ENV) $(call run_viewer,flow/picture.tcl,$(LAYOUT_DIR)/$*_picture.log)

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place_shift_timing.rpt $(LAYOUT_DIR)/3_place.png
groute: $(LAYOUT_DIR)/4_groute.odb $(LAYOUT_DIR)/4_groute.png
cts: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.png
repair: $(LAYOUT_DIR)/5_repair.odb
route: $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/6_route.png
eco: $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.png $(STAGE_REPORTS)

# GDS
# The routed DEF is streamed with the cells' and SRAMs' own layout, read in place from the kit.
STD_GDS := $(STD_CELLS)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach name,$(SRAM_NAMES),$(SRAM_MACROS)/gds/$(name).gds)
GDS := $(LAYOUT_DIR)/$(TOP).gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(LAYOUT_DIR)/6_eco.def: $(LAYOUT_DIR)/6_eco.odb ;
$(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/6_eco.v: $(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb ;

$(LAYOUT_DIR)/7_gds.stamp: $(LAYOUT_DIR)/6_eco.def flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(LAYOUT_TECH_LEF) $(LAYOUT_STD_LEF) \
		$(SRAM_LAYOUT_LEFS) $(STD_GDS) $(SRAM_GDS) FORCE
	$(call update_stamp,$^,$(VARIANT))

$(GDS): $(LAYOUT_DIR)/7_gds.stamp
	TOP=$(TOP) DEF=$(LAYOUT_DIR)/6_eco.def GDS=$@ PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(LAYOUT_TECH_LEF) \
		STD_LEF=$(LAYOUT_STD_LEF) SRAM_LEFS="$(SRAM_LAYOUT_LEFS)" STD_GDS=$(STD_GDS) SRAM_GDS="$(SRAM_GDS)" \
		$(KLAYOUT_PYTHON) flow/gds.py > $(LAYOUT_DIR)/7_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/7_gds.log; exit 1; }
	@grep "^gds:" $(LAYOUT_DIR)/7_gds.log

gds: $(GDS)

# Supply feed points
# Each sign-off configuration includes a table of feed points taken from its outline's grid. The
# table is written again here and must equal the committed one; supply-feeds-update replaces it.
FEEDS := signoff/supply_feeds_$(VARIANT).toml
$(LAYOUT_DIR)/supply_feeds.toml: $(LAYOUT_DIR)/2_floorplan.odb scripts/supply_feeds.tcl
	FEED_DB=$< FEED_OUT=$@ VARIANT=$(VARIANT) $(call run_router,scripts/supply_feeds.tcl,$(LAYOUT_DIR)/supply_feeds.log) || \
		{ grep -E "^(FAIL|Error)" $(LAYOUT_DIR)/supply_feeds.log; exit 1; }

supply-feeds: $(LAYOUT_DIR)/supply_feeds.toml
	diff $< $(FEEDS)

supply-feeds-update: $(LAYOUT_DIR)/supply_feeds.toml
	cp $< $(FEEDS)

# A copy of the grid whose lowest VSS strap stops short of the east edge must be refused.
FEED_FAULTS := tests/cases/feed_faults
supply-feeds-fails: $(LAYOUT_DIR)/2_floorplan.odb
	FEED_DB=$< FEED_FAULTY=$(LAYOUT_DIR)/feed_faulty.odb $(call run_router,$(FEED_FAULTS)/shorten_strap.tcl,$(LAYOUT_DIR)/feed_faulty_make.log)
	! FEED_DB=$(LAYOUT_DIR)/feed_faulty.odb FEED_OUT=$(LAYOUT_DIR)/feed_faulty.toml VARIANT=$(VARIANT) \
		$(call run_router,scripts/supply_feeds.tcl,$(LAYOUT_DIR)/feed_faulty.log)
	grep "^FAIL VSS strap at y = 16.32 runs from x = 0.00" $(LAYOUT_DIR)/feed_faulty.log

# Floorplan check
CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
check-floorplan: $(LAYOUT_DIR)/3_place.odb
	CHECK_DEF=$(CHECK_DEF) $(if $(CHECK_CELLS),CHECK_CELLS=$(CHECK_CELLS)) $(FLOW_ENV) $(call run_router,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log) || \
		{ grep -E "^(FAIL|OPEN)" $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(OPEN|check_floorplan)" $(LAYOUT_DIR)/check_floorplan.log

# The check must refuse a placed design with a turned macro, a lost chain and a moved pin, and
# fail on exactly the items that these faults break. The moved pin also leaves the pin list. The
# check reads a list of the test's own, whose rows for the turned macro and the moved pin must not
# open them: one bounds an item that has no figure, the other gives no figure.
FAULTS := tests/cases/floorplan_faults
check-floorplan-fails: $(LAYOUT_DIR)/3_place.odb
	sh $(FAULTS)/make_faulty_def.sh $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/faulty.def
	! CHECK_DEF=$(LAYOUT_DIR)/faulty.def FLOORPLAN_PENDING=$(FAULTS)/pending $(FLOW_ENV) \
		$(call run_router,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan_faulty.log)
	sed -n 's/^FAIL .*\[\(floorplan_[a-z0-9_]*\)\]$$/\1/p' $(LAYOUT_DIR)/check_floorplan_faulty.log | sort -u \
		> $(LAYOUT_DIR)/check_floorplan_faulty.keys
	{ cat $(FAULTS)/expected_failures.txt; echo floorplan_pin_list_moved_$(VARIANT); } | sort | \
		diff - $(LAYOUT_DIR)/check_floorplan_faulty.keys

# Routed layout
# The routed layout is held to the same rules. Its keep-outs must hold no logic either, which the
# legalization of every stage sees to.
check-routed: $(LAYOUT_DIR)/6_eco.odb
	$(MAKE) --no-print-directory CHECK_DEF=$(LAYOUT_DIR)/6_eco.def check-floorplan

# A copy of the routed layout with one full adder of multiplier 3 in the north write gap, where the
# legalization of release 1.0 left it, must fail the keep-out rule alone.
check-routed-fails: $(LAYOUT_DIR)/6_eco.odb
	awk '/^    - u_transform\/g_multiply..3..\.u_multiplier\/_4702_ / { moved = sub(/\( [0-9]+ [0-9]+ \) [NSFEW]+ ;/, "( 734160 1014560 ) N ;") } \
		{ print } END { if (!moved) exit 1 }' $(LAYOUT_DIR)/6_eco.def > $(LAYOUT_DIR)/routed_faulty.def
	! CHECK_DEF=$(LAYOUT_DIR)/routed_faulty.def $(FLOW_ENV) \
		$(call run_router,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_routed_faulty.log)
	sed -n 's/^FAIL .*\[\(floorplan_[a-z0-9_]*\)\]$$/\1/p' $(LAYOUT_DIR)/check_routed_faulty.log | sort -u > $(LAYOUT_DIR)/check_routed_faulty.keys
	echo floorplan_channel_logic_$(VARIANT) | diff - $(LAYOUT_DIR)/check_routed_faulty.keys
	@grep "^FAIL" $(LAYOUT_DIR)/check_routed_faulty.log

# Pin lists
# Every pin of each outline keeps its side, layer and shapes of release 1.1. The lists were written
# from release 1.1's routed layouts (release commit 60b3ade, 7_eco1.def of each outline) and stay as
# they are. The floorplan check holds every layout to its outline's, and pin-list compares a routed
# layout's pins with it once more.
PIN_LIST := flow/pins_$(VARIANT).txt
PIN_LIST_DEF ?= $(LAYOUT_DIR)/6_eco.def
PIN_LIST_SOURCE_base := release 1.1's routed layout of the first outline (7_eco1.def)
PIN_LIST_SOURCE_narrow := release 1.1's routed layout of the narrow outline (7_eco1.def)
PIN_LIST_DIR := $(LAYOUT_DIR)/pin_list
.PHONY: check-routed check-routed-fails pin-list pin-list-fails

pin-list:
	@mkdir -p $(PIN_LIST_DIR)
	$(PYTHON) scripts/pin_list.py $(PIN_LIST_DEF) $(PIN_LIST_DIR)/pins_$(VARIANT).txt --source "$(PIN_LIST_SOURCE_$(VARIANT))"
	diff $(PIN_LIST_DIR)/pins_$(VARIANT).txt $(PIN_LIST)

# A copy of the placed design with scan_in[0] one met3 track (0.68 um) higher must fail the pin
# list alone.
pin-list-fails: $(LAYOUT_DIR)/3_place.odb
	@mkdir -p $(PIN_LIST_DIR)
	awk '/^PINS/ { in_pins = 1 } /^END PINS/ { in_pins = 0 } \
		in_pins && /^    - scan_in\[0\] / { move = 1 } \
		in_pins && move && /\+ FIXED/ { $$5 = $$5 + 680; $$0 = "        " $$0; move = 0; moved = 1 } \
		{ print } END { if (!moved) exit 1 }' $(LAYOUT_DIR)/3_place.def > $(LAYOUT_DIR)/pin_list_moved.def
	! CHECK_DEF=$(LAYOUT_DIR)/pin_list_moved.def $(FLOW_ENV) \
		$(call run_router,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/pin_list_moved.log)
	sed -n 's/^FAIL .*\[\(floorplan_[a-z0-9_]*\)\]$$/\1/p' $(LAYOUT_DIR)/pin_list_moved.log | sort -u > $(LAYOUT_DIR)/pin_list_moved.keys
	echo floorplan_pin_list_moved_$(VARIANT) | diff - $(LAYOUT_DIR)/pin_list_moved.keys
	@grep "^FAIL" $(LAYOUT_DIR)/pin_list_moved.log

# Model and generated files
PYTHON ?= python3
GENERATED := $(BUILD)/generated

model-test:
	$(PYTHON) tests/test_model.py

# The generators run in a scratch tree, whose outputs must equal the committed ones.
generated:
	rm -rf $(GENERATED)
	mkdir -p $(GENERATED)/rtl $(GENERATED)/tests/unit $(GENERATED)/tests/cases
	cp -r model $(GENERATED)/model
	cp tests/unit/classifier_vectors.py $(GENERATED)/tests/unit/
	$(PYTHON) scripts/gen_tables.py $(GENERATED) > $(GENERATED)/tables.log
	$(PYTHON) tests/gen_cases.py --out $(GENERATED)/tests/cases > $(GENERATED)/cases.log
	$(PYTHON) $(GENERATED)/tests/unit/classifier_vectors.py > $(GENERATED)/classifier.log
	for file in $(GENERATED)/rtl/*_rom.sv; do diff -q $$file rtl/$${file##*/} || exit 1; done
	for case in $(GENERATED)/tests/cases/*/; do \
	  diff -rq $$case tests/cases/$${case#$(GENERATED)/tests/cases/} || exit 1; \
	done
	@echo "generated files are current"

# Unit testbenches
UNIT_DIR := $(BUILD)/unit
UNIT_SEEDS ?= 1 2 3
UNIT_SECONDS ?= 300
UNITS := transform_engine dechirper reconstructor peak_search classifier window_ingress result_queue \
	config_port capture_pipe sram_wrapper top_smoke
MODELS := tb/models
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
	--x-initial unique --x-assign unique

UNIT_RTL_transform_engine := transform_engine transform_address transform_bank_map transform_butterfly \
	transform_read_crossbar transform_write_crossbar transform_twiddle complex_multiplier sine_rom
UNIT_RTL_dechirper := dechirper unit_phasor complex_multiplier sine_rom
UNIT_RTL_reconstructor := reconstructor reconstructor_divider reconstructor_multiplier unit_phasor \
	complex_multiplier gain_rom sine_rom
UNIT_RTL_peak_search := peak_search peak_list peak_magnitude peak_divider
UNIT_RTL_classifier := classifier clock_gate fraction_rom
UNIT_RTL_window_ingress := window_ingress clock_gate reset_sync
UNIT_RTL_result_queue := result_queue sram_256x32 clock_gate reset_sync
UNIT_RTL_config_port := config_port clock_gate reset_sync
UNIT_RTL_capture_pipe := capture_pipe reset_sync
UNIT_RTL_sram_wrapper := sram_512x32 sram_256x32 clock_gate
UNIT_RTL_top_smoke := $(basename $(notdir $(RTL_FILES)))
unit_sources = tests/unit/$(1)_tb.sv $(patsubst %,rtl/%.sv,$(UNIT_RTL_$(1))) $(wildcard $(MODELS)/*.v)

.SECONDEXPANSION:
$(UNIT_DIR)/%/obj/bench: $$(call unit_sources,$$*)
	@mkdir -p $(UNIT_DIR)/$*
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $*_tb -o bench -Mdir $(UNIT_DIR)/$*/obj $^ \
		> $(UNIT_DIR)/$*/build.log 2>&1 || { tail -n 20 $(UNIT_DIR)/$*/build.log; exit 1; }

# The control units start from random register values. The data path benches check their
# outputs from the first edge, during reset, so they start from zeros.
run_unit = scripts/run_bench.sh $(UNIT_DIR)/$(1)/$(2).log "$(3)" $(UNIT_SECONDS) \
	$(UNIT_DIR)/$(1)/obj/bench +verilator+seed+$(4) $(5)

# The classifier's generator writes into the tree that holds it, so it runs from a copy.
CLASSIFIER_TREE := $(UNIT_DIR)/classifier/tree
UNIT_PASS := $(UNIT_DIR)/unit.pass
unit: $(foreach name,$(UNITS),$(UNIT_DIR)/$(name)/obj/bench)
	rm -f $(UNIT_PASS)
	for seed in $(UNIT_SEEDS); do \
	  vectors=$(UNIT_DIR)/transform_engine/vectors_$$seed; \
	  $(PYTHON) tests/unit/gen_transform_vectors.py --seed $$seed --out $$vectors > $$vectors.log && \
	  $(call run_unit,transform_engine,seed_$$seed,^PASS: [1-9],$$seed,+vectors=$$vectors) || exit 1; \
	done
	for seed in $(UNIT_SEEDS); do \
	  vectors=$(UNIT_DIR)/dsp_$$seed; \
	  $(PYTHON) tests/unit/gen_dsp_vectors.py --seed $$seed --out $$vectors > $$vectors.log || exit 1; \
	  for name in dechirper reconstructor peak_search; do \
	    $(call run_unit,$$name,seed_$$seed,^1 passed$(,) 0 failed,$$seed,+vectors=$$vectors/$$name.hex) || exit 1; \
	  done; \
	done
	rm -rf $(CLASSIFIER_TREE)
	mkdir -p $(CLASSIFIER_TREE)/tests/unit
	cp -r model $(CLASSIFIER_TREE)/model
	cp tests/unit/classifier_vectors.py $(CLASSIFIER_TREE)/tests/unit/
	$(PYTHON) $(CLASSIFIER_TREE)/tests/unit/classifier_vectors.py > $(CLASSIFIER_TREE)/vectors.log
	$(call run_unit,classifier,vectors,^[1-9][0-9]* passed$(,) 0 failed,1,+vectors=$(CLASSIFIER_TREE)/tests/cases/classifier/vectors.txt)
	for name in window_ingress result_queue config_port capture_pipe sram_wrapper; do \
	  for seed in $(UNIT_SEEDS); do \
	    $(call run_unit,$$name,seed_$$seed,^$${name}_tb: PASS,$$seed,+seed=$$seed +verilator+rand+reset+2) || exit 1; \
	  done; \
	done
	for run in plain sizes collision ticks; do \
	  $(call run_unit,top_smoke,$$run,^smoke PASS,1,+$$run) || exit 1; \
	done
	touch $(UNIT_PASS)

# A copy of both wrappers whose port gates open in the access cycle alone must fail the wrapper
# bench. The macro then keeps its last write selected behind the stopped clock, and the models
# flag the next read of that address, so the lone-write and idle scenarios must both fail. The
# models' errors would stop the run before its verdict, so their limit is lifted. A second copy
# with only the port 1 gates cut to the access cycle keeps its read data, and must fail on the
# bench's check of the macros' registered selects.
SRAM_FAULTY := $(UNIT_DIR)/sram_wrapper_faulty
SRAM_GATE_FAULT := s/^\( *\.enable *(\)\(p[01]_enable\) *|\{1,2\} *[a-z0-9_]*)/\1\2)/
SRAM_PORT1_FAULT := s/^\( *\.enable *(\)\(p1_enable\) *|\{1,2\} *[a-z0-9_]*)/\1\2)/
.PHONY: sram-wrapper-fails
sram-wrapper-fails:
	rm -rf $(SRAM_FAULTY)
	mkdir -p $(SRAM_FAULTY)/rtl
	for name in sram_512x32 sram_256x32; do \
	  sed '$(SRAM_GATE_FAULT)' rtl/$$name.sv > $(SRAM_FAULTY)/rtl/$$name.sv; \
	  changed=$$(diff rtl/$$name.sv $(SRAM_FAULTY)/rtl/$$name.sv | grep -c '^>'); \
	  test "$$changed" -eq 2 || { echo "sram-wrapper-fails: $$changed gate enables changed in $$name, expected 2"; exit 1; }; \
	done
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sram_wrapper_tb -o bench -Mdir $(SRAM_FAULTY)/obj \
		tests/unit/sram_wrapper_tb.sv $(SRAM_FAULTY)/rtl/sram_512x32.sv $(SRAM_FAULTY)/rtl/sram_256x32.sv \
		rtl/clock_gate.sv $(wildcard $(MODELS)/*.v) > $(SRAM_FAULTY)/build.log 2>&1 || \
		{ tail -n 20 $(SRAM_FAULTY)/build.log; exit 1; }
	! scripts/run_bench.sh $(SRAM_FAULTY)/bench.log "^sram_wrapper_tb: PASS" $(UNIT_SECONDS) $(SRAM_FAULTY)/obj/bench \
		+verilator+seed+1 +seed=1 +verilator+rand+reset+2 +verilator+error+limit+1000000 > $(SRAM_FAULTY)/verdict.log
	test $$(grep -cE "^read after (a lone write|idle): .* [1-9][0-9]* errors$$" $(SRAM_FAULTY)/bench.log) -eq 2
	grep "^sram_wrapper_tb: FAIL" $(SRAM_FAULTY)/bench.log
	mkdir -p $(SRAM_FAULTY)/port1/rtl
	for name in sram_512x32 sram_256x32; do \
	  sed '$(SRAM_PORT1_FAULT)' rtl/$$name.sv > $(SRAM_FAULTY)/port1/rtl/$$name.sv; \
	  changed=$$(diff rtl/$$name.sv $(SRAM_FAULTY)/port1/rtl/$$name.sv | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "sram-wrapper-fails: $$changed port 1 gate enables changed in $$name, expected 1"; exit 1; }; \
	done
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sram_wrapper_tb -o bench -Mdir $(SRAM_FAULTY)/port1/obj \
		tests/unit/sram_wrapper_tb.sv $(SRAM_FAULTY)/port1/rtl/sram_512x32.sv $(SRAM_FAULTY)/port1/rtl/sram_256x32.sv \
		rtl/clock_gate.sv $(wildcard $(MODELS)/*.v) > $(SRAM_FAULTY)/port1/build.log 2>&1 || \
		{ tail -n 20 $(SRAM_FAULTY)/port1/build.log; exit 1; }
	! scripts/run_bench.sh $(SRAM_FAULTY)/port1/bench.log "^sram_wrapper_tb: PASS" $(UNIT_SECONDS) $(SRAM_FAULTY)/port1/obj/bench \
		+verilator+seed+1 +seed=1 +verilator+rand+reset+2 +verilator+error+limit+1000000 > $(SRAM_FAULTY)/port1/verdict.log
	grep -E "^idle selects: [0-9]+ checks, [1-9][0-9]* errors$$" $(SRAM_FAULTY)/port1/bench.log
	grep "^sram_wrapper_tb: FAIL" $(SRAM_FAULTY)/port1/bench.log

# The unit bench of ingress must catch sign-off's mutant 3 of the error FIFO. Each patch is applied
# to its own copy of the RTL, and the bench built on that copy must fail on an error record. The
# error limit is lifted so that the bench reaches its verdict. Sign-off's survivor 17 (entry 3's gate
# clock inverted; ingress_18.patch, numbered 18 in the first freeze's draw) is not listed, since no
# record that the port offers shows it.
INGRESS_MUTANTS := $(UNIT_DIR)/ingress_mutants
INGRESS_MUTANT_PATCHES := ingress_03
.PHONY: ingress-mutants-fails
ingress-mutants-fails:
	for name in $(INGRESS_MUTANT_PATCHES); do \
	  copy=$(INGRESS_MUTANTS)/$$name; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r rtl $$copy/rtl; \
	  patch -s -N -p1 --fuzz=0 -d $$copy -i $(CURDIR)/tests/mutants/$$name.patch || \
	    { echo "ingress-mutants-fails: tests/mutants/$$name.patch does not apply"; exit 1; }; \
	  $(VERILATOR) $(VERILATOR_FLAGS) --top-module window_ingress_tb -o bench -Mdir $$copy/obj \
	    tests/unit/window_ingress_tb.sv $(patsubst %,$$copy/rtl/%.sv,$(UNIT_RTL_window_ingress)) \
	    $(wildcard $(MODELS)/*.v) > $$copy/build.log 2>&1 || { tail -n 20 $$copy/build.log; exit 1; }; \
	  ! scripts/run_bench.sh $$copy/bench.log "^window_ingress_tb: PASS" $(UNIT_SECONDS) $$copy/obj/bench \
	    +verilator+seed+1 +seed=1 +verilator+rand+reset+2 +verilator+error+limit+1000000 > $$copy/verdict.log || \
	    { echo "ingress-mutants-fails: the bench passes with $$name"; exit 1; }; \
	  grep "^window_ingress_tb: FAIL" $$copy/bench.log || exit 1; \
	  grep -m 1 -E "error record [0-9]+ is [0-9a-f]+, expected" $$copy/bench.log || exit 1; \
	done

# The unit bench of the classifier must catch sign-off's control mutant 92 of release 2.1's draw,
# which also waits for a tick that was in progress when a configuration access arrived. At tick
# period 1 the access then waits one cycle longer than the bench allows.
CLASSIFIER_MUTANTS := $(UNIT_DIR)/classifier_mutants
.PHONY: classifier-mutants-fails
classifier-mutants-fails:
	rm -rf $(CLASSIFIER_MUTANTS)
	mkdir -p $(CLASSIFIER_MUTANTS)
	cp -r rtl $(CLASSIFIER_MUTANTS)/rtl
	patch -s -N -p1 --fuzz=0 -d $(CLASSIFIER_MUTANTS) -i $(CURDIR)/tests/mutants/classifier_92.patch || \
	  { echo "classifier-mutants-fails: tests/mutants/classifier_92.patch does not apply"; exit 1; }
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module classifier_tb -o bench -Mdir $(CLASSIFIER_MUTANTS)/obj \
	  tests/unit/classifier_tb.sv $(patsubst %,$(CLASSIFIER_MUTANTS)/rtl/%.sv,$(UNIT_RTL_classifier)) \
	  $(wildcard $(MODELS)/*.v) > $(CLASSIFIER_MUTANTS)/build.log 2>&1 || { tail -n 20 $(CLASSIFIER_MUTANTS)/build.log; exit 1; }
	! scripts/run_bench.sh $(CLASSIFIER_MUTANTS)/bench.log "^[1-9][0-9]* passed, 0 failed" $(UNIT_SECONDS) \
	  $(CLASSIFIER_MUTANTS)/obj/bench +verilator+seed+1 +vectors=tests/cases/classifier/vectors.txt \
	  +verilator+error+limit+1000000 > $(CLASSIFIER_MUTANTS)/verdict.log
	grep -m 1 -E "^FAIL tick period 1: access [0-9]+ waited 5 cycles, expected at most 4" $(CLASSIFIER_MUTANTS)/bench.log

# Defects that the unit benches must catch
# Each patch puts one known defect back into a copy of the RTL: the rest of a window cut by a core
# reset that is never taken, a decision that reads its settings in two cycles, and table accesses
# starved by ticks at periods 1 and 2. The bench built on that copy must fail, and every failure
# line must come from the test that covers the defect, so that no other fault stands in for it.
# The error limit is lifted so that each bench reaches its verdict.
DEFECTS := $(UNIT_DIR)/defects
DEFECT_RUN_ARGUMENTS := +verilator+seed+1 +seed=1 +verilator+rand+reset+2 +verilator+error+limit+1000000
.PHONY: defects-fail

# $(1) patch: a copy of the RTL with it applied
define defect_copy
rm -rf $(DEFECTS)/$(1)
mkdir -p $(DEFECTS)/$(1)
cp -r rtl $(DEFECTS)/$(1)/rtl
patch -s -N -p1 --fuzz=0 -d $(DEFECTS)/$(1) -i $(CURDIR)/tests/mutants/$(1).patch || \
  { echo "defects-fail: tests/mutants/$(1).patch does not apply"; exit 1; }
! diff -q rtl $(DEFECTS)/$(1)/rtl > /dev/null
endef

# $(1) patch, $(2) bench, $(3) run name, $(4) run arguments, $(5) pass line, $(6) failure lines
DEFECT_VERDICTS := window_ingress_tb: FAIL, [0-9]+ errors|smoke FAIL, [0-9]+ checks|classifier checks failed|Verilog \$$stop
define defect_fails
copy=$(DEFECTS)/$(1); \
mkdir -p $$copy/$(2); \
$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(2)_tb -o bench -Mdir $$copy/$(2)/obj \
  tests/unit/$(2)_tb.sv $(patsubst %,$$copy/rtl/%.sv,$(UNIT_RTL_$(2))) $(wildcard $(MODELS)/*.v) \
  > $$copy/$(2)/build.log 2>&1 || { tail -n 20 $$copy/$(2)/build.log; exit 1; }; \
! scripts/run_bench.sh $$copy/$(2)/$(3).log "$(5)" $(UNIT_SECONDS) $$copy/$(2)/obj/bench $(4) \
  > $$copy/$(2)/$(3).verdict || { echo "defects-fail: $(2) $(3) passes with $(1)"; exit 1; }; \
grep -E '%(Error|Fatal)|FAIL' $$copy/$(2)/$(3).log | grep -vE '$(6)|$(DEFECT_VERDICTS)' > $$copy/$(2)/$(3).other; \
test ! -s $$copy/$(2)/$(3).other || { echo "defects-fail: $(2) $(3) with $(1) fails elsewhere"; cat $$copy/$(2)/$(3).other; exit 1; }; \
grep -E '$(6)' $$copy/$(2)/$(3).log | head -n 4; \
echo "$(1): $$(grep -cE '$(6)' $$copy/$(2)/$(3).log) failure lines in $(2) $(3)"
endef

RESET_REMAINDER_LINES := (reset in a window, next descriptor after the last sample|reset in a window, next descriptor at each window start): rest of the cut window stalled
DECISION_SETTINGS_LINES := ^FAIL (tolerance|max_passes) [0-9] to [0-9] at offset [0-9]+ (resolved|cancel):
TICK_ACCESS_LINES := ^FAIL (tick period [1-6]|access [0-9] cycles into an update, decision [01] cycles in, ticks at period [1-3]): (table (read|clear) not acknowledged|(access [0-9]+ )?waited [0-9]+ cycles)
TICKS_PORT_LINES := ^FAIL ticks at period [12]: (no reply to the (table read|register (read|write))|host_config_tready low)

defects-fail:
	$(call defect_copy,defect_reset_remainder)
	$(call defect_fails,defect_reset_remainder,window_ingress,seed_1,$(DEFECT_RUN_ARGUMENTS),^window_ingress_tb: PASS,$(RESET_REMAINDER_LINES))
	grep -qE 'next descriptor after the last sample: rest of the cut window stalled' $(DEFECTS)/defect_reset_remainder/window_ingress/seed_1.log
	grep -qE 'next descriptor at each window start: rest of the cut window stalled' $(DEFECTS)/defect_reset_remainder/window_ingress/seed_1.log
	$(call defect_copy,defect_decision_settings)
	$(call defect_fails,defect_decision_settings,classifier,vectors,+verilator+seed+1 +vectors=tests/cases/classifier/vectors.txt,^[1-9][0-9]* passed$(,) 0 failed,$(DECISION_SETTINGS_LINES))
	grep -qE '^FAIL tolerance 2 to 7 at offset [0-9]+ resolved: seen 0+1, expected 0+$$' $(DEFECTS)/defect_decision_settings/classifier/vectors.log
	$(call defect_copy,defect_tick_access)
	$(call defect_fails,defect_tick_access,classifier,vectors,+verilator+seed+1 +vectors=tests/cases/classifier/vectors.txt,^[1-9][0-9]* passed$(,) 0 failed,$(TICK_ACCESS_LINES))
	grep -qE '^FAIL tick period 1: table read not acknowledged' $(DEFECTS)/defect_tick_access/classifier/vectors.log
	grep -qE '^FAIL tick period 2: table read not acknowledged' $(DEFECTS)/defect_tick_access/classifier/vectors.log
	$(call defect_fails,defect_tick_access,top_smoke,ticks,+verilator+seed+1 +ticks,^smoke PASS,$(TICKS_PORT_LINES))
	grep -qE '^FAIL ticks at period 1: no reply to the table read' $(DEFECTS)/defect_tick_access/top_smoke/ticks.log

# Two transform lanes
# LANES = 2 is the block's other legal size (specification, section Units and pipeline). Every
# other bench builds the block with four lanes, where the transform's scatter register and the
# half steps of its address generator and write path are not elaborated at all, so a fault there
# shows in no other run. make lanes-two builds the benches of the units that take LANES and the
# smoke bench with LANES = 2, and the top-level bench, which is locked and sets no parameter, on a
# copy of the RTL whose top has 2 as the default of LANES. It runs them as make unit and
# sign-off's bench do: the transform and peak search benches at each seed, the four smoke runs and
# every test of the top-level bench. The pass figures are printed but not judged, since the
# 1,300-cycle limit holds at four lanes only.
LANES_TWO := $(BUILD)/lanes_two
LANES_TWO_UNITS := transform_engine peak_search top_smoke
LANES_TWO_FLAGS := $(VERILATOR_FLAGS) -GLANES=2
# The top-level bench's largest C++ file compiles in about 40 s without optimization against
# 200 s with it, and each test still runs in under 20 s.
TOP_BENCH_FLAGS := $(VERILATOR_FLAGS) -CFLAGS -O0
TOP_BENCH := tb/resolver_tb_pkg.sv tb/collision_resolver_tb.sv
TOP_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
.PHONY: lanes-two lanes-two-fails

$(LANES_TWO)/%/obj/bench: $$(call unit_sources,$$*)
	@mkdir -p $(LANES_TWO)/$*
	$(VERILATOR) $(LANES_TWO_FLAGS) --top-module $*_tb -o bench -Mdir $(LANES_TWO)/$*/obj $^ \
		> $(LANES_TWO)/$*/build.log 2>&1 || { tail -n 20 $(LANES_TWO)/$*/build.log; exit 1; }

# $(1) folder with an rtl/ copy: its top takes 2 as the default of LANES, and that line alone changes
define lanes_two_top
sed 's/^    parameter int LANES = 4$$/    parameter int LANES = 2/' rtl/$(TOP).sv > $(1)/rtl/$(TOP).sv
test "$$(diff rtl/$(TOP).sv $(1)/rtl/$(TOP).sv | grep -c '^[<>]')" -eq 2 || \
  { echo "lanes-two: the default of LANES is not one line of rtl/$(TOP).sv"; exit 1; }
endef

$(LANES_TWO)/top/obj/bench: $(TOP_BENCH) $(RTL_FILES) $(wildcard $(MODELS)/*.v)
	rm -rf $(LANES_TWO)/top
	mkdir -p $(LANES_TWO)/top/rtl
	cp $(RTL_FILES) $(LANES_TWO)/top/rtl/
	$(call lanes_two_top,$(LANES_TWO)/top)
	$(VERILATOR) $(TOP_BENCH_FLAGS) --top-module collision_resolver_tb -o bench -Mdir $(LANES_TWO)/top/obj \
		$(TOP_BENCH) $(patsubst rtl/%,$(LANES_TWO)/top/rtl/%,$(RTL_FILES)) $(wildcard $(MODELS)/*.v) \
		> $(LANES_TWO)/top/build.log 2>&1 || { tail -n 20 $(LANES_TWO)/top/build.log; exit 1; }

# $(1) folder, $(2) run name, $(3) pass line, $(4) seed, $(5) arguments
run_lanes_two = scripts/run_bench.sh $(LANES_TWO)/$(1)/$(2).log "$(3)" $(UNIT_SECONDS) \
	$(LANES_TWO)/$(1)/obj/bench +verilator+seed+$(4) $(5)

lanes-two: $(foreach name,$(LANES_TWO_UNITS) top,$(LANES_TWO)/$(name)/obj/bench)
	for seed in $(UNIT_SEEDS); do \
	  vectors=$(LANES_TWO)/transform_engine/vectors_$$seed; \
	  $(PYTHON) tests/unit/gen_transform_vectors.py --seed $$seed --out $$vectors > $$vectors.log && \
	  $(call run_lanes_two,transform_engine,seed_$$seed,^PASS: [1-9][0-9]* cases$(,) LANES=2$$,$$seed,+vectors=$$vectors) || exit 1; \
	  vectors=$(LANES_TWO)/dsp_$$seed; \
	  $(PYTHON) tests/unit/gen_dsp_vectors.py --seed $$seed --out $$vectors > $$vectors.log && \
	  $(call run_lanes_two,peak_search,seed_$$seed,^1 passed$(,) 0 failed,$$seed,+vectors=$$vectors/peak_search.hex) || exit 1; \
	done
	for run in plain sizes collision ticks; do \
	  $(call run_lanes_two,top_smoke,$$run,^smoke PASS,1,+$$run) || exit 1; \
	done
	for test in $(TOP_TESTS); do \
	  $(call run_lanes_two,top,$$test,^BENCH PASS$$,1,+test=$$test) || exit 1; \
	done
	@grep -h "^three-pass windows" $(LANES_TWO)/top_smoke/collision.log
	@grep -h "^FIGURE pass_cycles" $(LANES_TWO)/top/workload.log
	@echo "lanes-two: every run passes with LANES = 2"

# A fault of the two-lane write path: the first half of each write takes bits 62 to 0 of the
# butterfly's outputs, so the top bit of its second point is written as 0
# (tests/mutants/transform_scatter.patch). Built on a copy of the RTL with that patch, the
# transform bench must fail on a result point, the smoke run on the clean window's peak and every
# test of the top-level bench on a symbol record at the ports.
LANES_TWO_FAULT := $(LANES_TWO)/scatter_fault
lanes-two-fails:
	rm -rf $(LANES_TWO_FAULT)
	mkdir -p $(LANES_TWO_FAULT)/transform_engine $(LANES_TWO_FAULT)/top_smoke $(LANES_TWO_FAULT)/top
	cp -r rtl $(LANES_TWO_FAULT)/rtl
	patch -s -N -p1 --fuzz=0 -d $(LANES_TWO_FAULT) -i $(CURDIR)/tests/mutants/transform_scatter.patch || \
	  { echo "lanes-two-fails: tests/mutants/transform_scatter.patch does not apply"; exit 1; }
	! diff -q rtl $(LANES_TWO_FAULT)/rtl > /dev/null
	$(VERILATOR) $(LANES_TWO_FLAGS) --top-module transform_engine_tb -o bench -Mdir $(LANES_TWO_FAULT)/transform_engine/obj \
	  tests/unit/transform_engine_tb.sv $(patsubst %,$(LANES_TWO_FAULT)/rtl/%.sv,$(UNIT_RTL_transform_engine)) \
	  $(wildcard $(MODELS)/*.v) > $(LANES_TWO_FAULT)/transform_engine/build.log 2>&1
	$(VERILATOR) $(LANES_TWO_FLAGS) --top-module top_smoke_tb -o bench -Mdir $(LANES_TWO_FAULT)/top_smoke/obj \
	  tests/unit/top_smoke_tb.sv $(patsubst rtl/%,$(LANES_TWO_FAULT)/rtl/%,$(RTL_FILES)) \
	  $(wildcard $(MODELS)/*.v) > $(LANES_TWO_FAULT)/top_smoke/build.log 2>&1
	$(call lanes_two_top,$(LANES_TWO_FAULT))
	$(VERILATOR) $(TOP_BENCH_FLAGS) --top-module collision_resolver_tb -o bench -Mdir $(LANES_TWO_FAULT)/top/obj \
	  $(TOP_BENCH) $(patsubst rtl/%,$(LANES_TWO_FAULT)/rtl/%,$(RTL_FILES)) \
	  $(wildcard $(MODELS)/*.v) > $(LANES_TWO_FAULT)/top/build.log 2>&1
	$(PYTHON) tests/unit/gen_transform_vectors.py --seed 1 --out $(LANES_TWO_FAULT)/vectors_1 > $(LANES_TWO_FAULT)/vectors_1.log
	! scripts/run_bench.sh $(LANES_TWO_FAULT)/transform_engine/seed_1.log "^PASS: [1-9]" $(UNIT_SECONDS) \
	  $(LANES_TWO_FAULT)/transform_engine/obj/bench +verilator+seed+1 +vectors=$(LANES_TWO_FAULT)/vectors_1 > /dev/null
	grep -m 1 -E "result bin [0-9]+: [0-9a-f]{8}, expected [0-9a-f]{8}$$" $(LANES_TWO_FAULT)/transform_engine/seed_1.log
	! scripts/run_bench.sh $(LANES_TWO_FAULT)/top_smoke/plain.log "^smoke PASS" $(UNIT_SECONDS) \
	  $(LANES_TWO_FAULT)/top_smoke/obj/bench +verilator+seed+1 +plain > /dev/null
	grep -m 1 -E "^FAIL clean bin: seen [0-9]+, expected [0-9]+$$" $(LANES_TWO_FAULT)/top_smoke/plain.log
	for test in $(TOP_TESTS); do \
	  ! scripts/run_bench.sh $(LANES_TWO_FAULT)/top/$$test.log "^BENCH PASS$$" $(UNIT_SECONDS) \
	    $(LANES_TWO_FAULT)/top/obj/bench +verilator+seed+1 +test=$$test > /dev/null || \
	    { echo "lanes-two-fails: test $$test passes with the scatter fault"; exit 1; }; \
	  line=$$(grep -m 1 -E "^BENCH FAIL symbol record [0-9]+: expected [0-9a-f]{16}, got [0-9a-f]{16}$$" \
	    $(LANES_TWO_FAULT)/top/$$test.log) || \
	    { echo "lanes-two-fails: test $$test fails, but not on a symbol record"; exit 1; }; \
	  echo "$$test: $$line"; \
	done
	@echo "lanes-two-fails: the scatter fault fails the transform bench, the smoke run and $(words $(TOP_TESTS)) top-level tests"

# Equivalence of a scan-stitched netlist with the RTL
# The placed netlist is checked in CI; make signoff checks the routed one with EQUIV_NETLIST. The
# check goes in two steps. The synthesized netlist that the layout was built from (EQUIV_GOLDEN) is
# proved against the RTL, with registers free. The layout's netlist is then proved against it
# register by register. The clock tree copies each clock gate into the tap areas of its registers;
# the first step, run on a routed netlist directly, took the copies for registers without a partner
# and ended undecided. The second step takes each copy as its original and pairs every register by
# name, so a copy that reads another enable, or any changed logic, fails it (equiv-fails).
EQUIV_NETLIST ?= $(LAYOUT_DIR)/3_place.v
EQUIV_GOLDEN ?= $(NETLIST)
EQUIV_DIR := $(BUILD)/equiv/$(VARIANT)/$(basename $(notdir $(EQUIV_NETLIST)))
.PHONY: equiv-fails
equiv: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	$(call run_equivalence,$(EQUIV_GOLDEN),$(EQUIV_DIR)/rtl)
	$(call run_paired_equivalence,$(EQUIV_GOLDEN),$(EQUIV_NETLIST),$(EQUIV_DIR)/netlist)
	test "$$(cat $(EQUIV_DIR)/netlist/exit_code)" = 0

# Two faulty copies of the netlist must fail the second step: one copy of the table's clock gate
# reading the peak gate's enable, and one input of a result-queue gate tied to another net. The
# checker must end without a verdict of equal (exit 1 or 2) and give the reason that registers do
# not pair; any other end fails the target. On release 1.2's netlist it named the register that
# the fault reaches (the table's clock or a result-queue register's data). On release 2.0's it
# stops at the pairing without naming one, for either fault, while the unchanged netlist passes.
EQUIV_FAULTS := tests/cases/equiv_faults
equiv-fails: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	mkdir -p $(EQUIV_DIR)
	for fault in gate logic; do \
	  $(PYTHON) $(EQUIV_FAULTS)/rewire_gate.py $(EQUIV_FAULTS)/$${fault}_fault.txt $(EQUIV_NETLIST) \
	    $(EQUIV_DIR)/faulty_$$fault.v || exit 1; \
	done
	$(call run_paired_equivalence,$(EQUIV_GOLDEN),$(EQUIV_DIR)/faulty_gate.v,$(EQUIV_DIR)/faulty_gate)
	$(call run_paired_equivalence,$(EQUIV_GOLDEN),$(EQUIV_DIR)/faulty_logic.v,$(EQUIV_DIR)/faulty_logic)
	for fault in gate logic; do \
	  $(PYTHON) tools/equiv_reasons.py $(EQUIV_DIR)/faulty_$$fault/report.json > $(EQUIV_DIR)/faulty_$$fault/reasons.txt || exit 1; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $(EQUIV_DIR)/faulty_$$fault/reasons.txt || \
	      { echo "equiv-fails: $$fault fault: no line matches $$pattern"; cat $(EQUIV_DIR)/faulty_$$fault/reasons.txt; exit 1; }; \
	  done < $(EQUIV_FAULTS)/$${fault}_expected.txt; \
	  cat $(EQUIV_DIR)/faulty_$$fault/reasons.txt; \
	done

# Sign-off runs of CI
# Only a PARTIAL or OPEN verdict passes: --only and --early never give PASS.
SIGNOFF ?= signoff
SIGNOFF_FLAGS := -j $(TOOL_THREADS)
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CONFIG_base := signoff/collision_resolver.toml
SIGNOFF_CONFIG_narrow := signoff/collision_resolver_narrow.toml

define run_signoff
$(SIGNOFF) run $(SIGNOFF_FLAGS) $(1) --out $(2) > $(2).log 2>&1 || true
grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF" $(2).log
tail -n 1 $(2).log | grep -Eq "^SIGNOFF (PARTIAL|OPEN)"
endef

signoff-function:
	@mkdir -p $(SIGNOFF_OUT)
	$(call run_signoff,signoff/collision_resolver.toml --only lock$(,)design$(,)bench$(,)mutants$(,)coverage,$(SIGNOFF_OUT)/ci_function)

signoff-early: $(LAYOUT_DIR)/3_place.odb
	@mkdir -p $(SIGNOFF_OUT)
	$(call run_signoff,$(SIGNOFF_CONFIG_$(VARIANT)) --early $(LAYOUT_DIR)/3_place.def,$(SIGNOFF_OUT)/ci_early_$(VARIANT))

# CI
# Each step runs in its own make, in this order, and the first that fails stops the check.
CI_LOG := $(BUILD)/ci
define ci_step
@start=$$(date +%s); \
if $(MAKE) --no-print-directory $(2) > $(CI_LOG)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
printf "%-10s %s %5d s  %s\n" $(1) $$verdict $$(($$(date +%s) - start)) "$(2)" | tee -a $(CI_LOG)/summary.txt; \
if [ $$verdict = FAIL ]; then tail -n 40 $(CI_LOG)/$(1).log; exit 1; fi
endef

ci-flow: synth
	$(MAKE) VARIANT=base place
	$(MAKE) VARIANT=narrow place

ci-scan:
	$(MAKE) VARIANT=base scan-flush scan-flush-fails
	$(MAKE) VARIANT=narrow scan-flush scan-flush-fails

ci-equiv:
	$(MAKE) VARIANT=base equiv
	$(MAKE) VARIANT=narrow equiv

ci-early:
	$(MAKE) VARIANT=base signoff-early
	$(MAKE) VARIANT=narrow signoff-early

ci-floorplan:
	$(MAKE) VARIANT=base check-floorplan check-floorplan-fails pin-list-fails supply-feeds supply-feeds-fails
	$(MAKE) VARIANT=narrow check-floorplan supply-feeds
	$(MAKE) compare-pins compare-pins-fails

ci:
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	$(call ci_step,model,model-test generated)
	$(call ci_step,unit,-j 3 unit sram-wrapper-fails ingress-mutants-fails classifier-mutants-fails defects-fail lanes-two lanes-two-fails)
	$(call ci_step,xcheck,xcheck xcheck-fails)
	$(call ci_step,function,signoff-function)
	$(call ci_step,flow,ci-flow)
	$(call ci_step,equiv,ci-equiv)
	$(call ci_step,scan,ci-scan)
	$(call ci_step,early,ci-early)
	$(call ci_step,floorplan,ci-floorplan)
	$(call ci_step,mutants,mutant-proofs mutant-proofs-fails)
	$(call ci_step,release,release-equiv release-equiv-fails)
	$(call ci_step,sram_slew,sram-slew-verdict)
	$(call ci_step,pending,pending-verdict)
	@echo "CI passed"; cat $(CI_LOG)/summary.txt

# Four-state reset check
# No control output may be unknown once the resets have acted, and leaving the resets out must
# make the check fail.
XCHECK_DIR := $(BUILD)/xcheck
$(XCHECK_DIR)/files.f: $(RTL_FILES) $(wildcard $(MODELS)/*.v) tests/xcheck/reset_x_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

xcheck: $(XCHECK_DIR)/files.f
	$(call run_four_state,$<,reset_x_tb,,$(XCHECK_DIR)/run.log)
	@grep -q "XCHECK PASS" $(XCHECK_DIR)/run.log

xcheck-fails: $(XCHECK_DIR)/files.f
	! $(call run_four_state,$<,reset_x_tb,+skip_reset,$(XCHECK_DIR)/fail.log)
	@grep -q "XCHECK FAIL" $(XCHECK_DIR)/fail.log


# Gate-level runs
# Every run of the top-level testbench on the synthesized netlist and on both routed netlists, each
# from all ones and from three random starts of the design under test, in an event-driven
# simulation with the kit's cell models. This stands in for sign-off's gate-level runs
# (specification, section Status). Each run is a target of its own, so make -j spreads them.
GATESIM_DIR := $(BUILD)/gatesim
GATESIM_NETLISTS := synth base narrow
GATESIM_SOURCE_synth := $(NETLIST)
GATESIM_SOURCE_base := $(FLOW_BUILD)/base/6_eco.v
GATESIM_SOURCE_narrow := $(FLOW_BUILD)/narrow/6_eco.v
GATESIM_STARTS := ones random1 random2 random3
GATESIM_TESTS := $(TOP_TESTS)
GATESIM_MODELS := $(STD_CELLS)/verilog/primitives.v $(STD_CELLS)/verilog/sky130_fd_sc_hd.v $(wildcard $(MODELS)/sky130_sram_*.v)
GATESIM_BENCH := $(TOP_BENCH)
CORE_PERIOD := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
.PHONY: gatesim gatesim-fails $(addprefix gatesim-,$(GATESIM_NETLISTS))

# $(1) netlist: its runs, one file NETLIST/TEST.START.pass each
gatesim_runs = $(foreach test,$(GATESIM_TESTS),$(foreach start,$(GATESIM_STARTS),$(GATESIM_DIR)/$(1)/$(test).$(start).pass))

# Netlist copies
# A netlist is judged as it stands and is never remade from here, so make signoff builds it first.
# The copy changes only with its content, and a missing netlist leaves no copy, which fails its
# runs.
$(GATESIM_DIR)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@if [ ! -s "$(GATESIM_SOURCE_$*)" ]; then rm -f $@; \
	elif ! cmp -s $(GATESIM_SOURCE_$*) $@; then cp $(GATESIM_SOURCE_$*) $@; fi

$(GATESIM_DIR)/%/files.f: $(GATESIM_DIR)/%/netlist.v
	printf '%s\n' $(GATESIM_MODELS) $< $(GATESIM_BENCH) > $@

.PRECIOUS: $(GATESIM_DIR)/%/netlist.v $(GATESIM_DIR)/%/files.f

$(call gatesim_runs,synth): $(GATESIM_DIR)/synth/files.f
$(call gatesim_runs,base): $(GATESIM_DIR)/base/files.f
$(call gatesim_runs,narrow): $(GATESIM_DIR)/narrow/files.f

# One run
# A run passes only when the simulator ends with 0, the bench's pass line is the last line of the
# log but the simulator's own notes, and no line reports a bench failure. A failed run leaves a
# .fail file with the reason and no .pass file, so the next make runs it again.
$(GATESIM_DIR)/%.pass: $(GATESIM_MODELS) $(GATESIM_BENCH) tools/tools.mk
	@rm -f $@ $(GATESIM_DIR)/$*.fail
	@log=$(GATESIM_DIR)/$*.log; reason=; start=$$(date +%s); \
	if [ ! -s $(@D)/netlist.v ]; then \
	  reason="no netlist at $(GATESIM_SOURCE_$(notdir $(@D)))"; \
	elif ! $(call run_gate_level,$(@D)/files.f,collision_resolver_tb,$(subst .,,$(suffix $*)),+test=$(basename $(notdir $*)) +period_ns=$(CORE_PERIOD),$$log); then \
	  reason="the simulator ended with an error: $$(grep -v warning $$log | tail -n 1)"; \
	elif grep -q "BENCH FAIL" $$log; then \
	  reason="$$(grep -m 1 "BENCH FAIL" $$log)"; \
	elif [ "$$(grep -v "$(GATE_LEVEL_NOTES)" $$log | tail -n 1)" != "BENCH PASS" ]; then \
	  reason="no pass line: $$(grep -v "$(GATE_LEVEL_NOTES)" $$log | tail -n 1)"; \
	fi; \
	if [ -z "$$reason" ]; then touch $@; verdict=PASS; else echo "$$reason" > $(GATESIM_DIR)/$*.fail; verdict=FAIL; fi; \
	echo "gatesim: $$verdict $(subst /, ,$*) in $$(($$(date +%s) - start)) s"

# Summary of a netlist
# $(1) name, $(2) runs: a line for each failed run, then the count, and false unless every run passed
define gatesim_summary
passed=0; \
for run in $(2); do \
  if [ -f $$run ]; then passed=$$((passed + 1)); \
  else echo "  $$(basename $$run .pass): $$(cat $${run%.pass}.fail 2>/dev/null || echo no verdict)"; fi; \
done; \
echo "gatesim: $$passed of $(words $(2)) runs pass on $(1)"; \
test $(words $(2)) -gt 0 && test $$passed -eq $(words $(2))
endef

$(foreach netlist,$(GATESIM_NETLISTS),gatesim-$(netlist)): gatesim-%: $(call gatesim_runs,%)
	@$(call gatesim_summary,$*,$^)

# Every run of all three netlists ends before any summary, so that one failure hides none. The
# runs are listed test by test, so that make -j starts the long ones of every netlist early.
gatesim_test_runs = $(foreach netlist,$(GATESIM_NETLISTS),$(foreach start,$(GATESIM_STARTS),$(GATESIM_DIR)/$(netlist)/$(1).$(start).pass))
gatesim: $(foreach test,$(GATESIM_TESTS),$(call gatesim_test_runs,$(test)))
	@status=0; \
	$(foreach netlist,$(GATESIM_NETLISTS),{ $(call gatesim_summary,$(netlist),$(call gatesim_runs,$(netlist))); } || status=1;) \
	exit $$status

# A copy of a routed netlist whose queue port 0 gate takes port 1's enable must fail the smoke
# run from all ones and from a random start, each with the bench's own failure.
GATESIM_FAULTS := tests/cases/gate_level_faults
GATESIM_FAULT_SOURCE ?= base
GATESIM_FAULT_RUNS := $(GATESIM_DIR)/fault/smoke.ones.pass $(GATESIM_DIR)/fault/smoke.random1.pass

$(GATESIM_DIR)/fault/netlist.v: $(GATESIM_DIR)/$(GATESIM_FAULT_SOURCE)/netlist.v $(GATESIM_FAULTS)/queue_gate.txt
	@mkdir -p $(@D)
	$(PYTHON) $(EQUIV_FAULTS)/rewire_gate.py $(GATESIM_FAULTS)/queue_gate.txt $< $@

$(GATESIM_FAULT_RUNS): $(GATESIM_DIR)/fault/files.f

gatesim-fails: $(GATESIM_FAULT_RUNS)
	@! { $(call gatesim_summary,fault,$^); }
	@for run in $(basename $^); do \
	  grep -q "BENCH FAIL" $$run.log || { echo "gatesim-fails: $$run failed without the bench's verdict"; exit 1; }; \
	done

# Scan flush
# Every chain of a stitched netlist shifts a signature at the shift period, and each scan output
# must show it after exactly its own chain's length in clock edges. The lengths are traced from
# the netlist, which is the placed one unless SCAN_NETLIST names another.
SCAN_NETLIST ?= $(LAYOUT_DIR)/3_place.v
SCAN_DIR := $(BUILD)/scan/$(VARIANT)
SCAN_MODELS := $(STD_CELLS)/verilog/primitives.v $(STD_CELLS)/verilog/sky130_fd_sc_hd.v tests/scan/sram_stubs.v
SCAN_BENCH := tests/scan/scan_flush_tb.sv

$(SCAN_DIR)/lengths.txt: $(SCAN_NETLIST) scripts/scan_chains.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --out $(@D) > $(@D)/chains.log 2>&1 || \
		{ cat $(@D)/chains.log; exit 1; }

scan-flush: $(SCAN_DIR)/lengths.txt
	printf '%s\n' $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH) > $(SCAN_DIR)/files.f
	$(call run_scan_flush,$(SCAN_DIR)/files.f,$<,$(SCAN_DIR)/flush.log) || \
		{ tail -n 20 $(SCAN_DIR)/flush.log; exit 1; }
	@grep -E "^(PASS|FAIL) scan chain|^scan flush" $(SCAN_DIR)/flush.log
	@grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/flush.log

# A copy of the netlist with chain 2 cut and a flop of chain 7 skipped must fail on exactly
# those two chains, against the lengths of the whole netlist.
SCAN_FAULTS := tests/cases/scan_faults
scan-flush-fails: $(SCAN_DIR)/lengths.txt
	$(PYTHON) $(SCAN_FAULTS)/cut_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/order.txt $(SCAN_DIR)/faulty.v
	printf '%s\n' $(SCAN_MODELS) $(SCAN_DIR)/faulty.v $(SCAN_BENCH) > $(SCAN_DIR)/faulty.f
	! $(call run_scan_flush,$(SCAN_DIR)/faulty.f,$<,$(SCAN_DIR)/faulty.log)
	sed -n 's/^FAIL scan chain \([0-9]*\):.*/\1/p' $(SCAN_DIR)/faulty.log > $(SCAN_DIR)/faulty.chains
	diff $(SCAN_FAULTS)/expected_failures.txt $(SCAN_DIR)/faulty.chains
	@grep -E "^FAIL scan chain" $(SCAN_DIR)/faulty.log


# Picture of the README, scaled from the first outline's placement
readme-picture: build/flow/base/6_eco.png
	convert $< -resize 560x doc/images/layout.png


# Sign-off of both outlines

# Pins of the two outlines
# West, north and south pins must be equal in both outlines, and east pins must keep their layers,
# offsets along the edge and order on the moved edge. The placed DEFs are compared unless
# PINS_FIRST and PINS_NARROW name others.
PINS_FIRST ?= $(FLOW_BUILD)/base/3_place.def
PINS_NARROW ?= $(FLOW_BUILD)/narrow/3_place.def
PINS_DIR := $(FLOW_BUILD)/pins

compare-pins:
	$(PYTHON) scripts/compare_pins.py $(PINS_FIRST) $(PINS_NARROW)

# A copy of the narrow DEF with a west pin a track higher, a north pin on the other layer, a
# south pin no longer fixed, two east pins swapped, an east pin a track in from the edge, a VDD
# feed square a track higher and scan_en removed must fail on exactly those items.
PIN_FAULTS := tests/cases/pin_faults
compare-pins-fails:
	@mkdir -p $(PINS_DIR)
	$(PYTHON) $(PIN_FAULTS)/make_faulty_def.py $(PINS_NARROW) $(PINS_DIR)/faulty.def
	! $(PYTHON) scripts/compare_pins.py $(PINS_FIRST) $(PINS_DIR)/faulty.def > $(PINS_DIR)/faulty.log
	sed -n 's/^FAIL \([^ ]*\) \([^:]*\):.*/\1 \2/p' $(PINS_DIR)/faulty.log | LC_ALL=C sort > $(PINS_DIR)/faulty.keys
	diff $(PIN_FAULTS)/expected_failures.txt $(PINS_DIR)/faulty.keys
	@grep "^FAIL" $(PINS_DIR)/faulty.log

# Functional ECO
# A change to a released layout comes as patches of the released sources in eco/NAME, applied to
# a copy under build/NAME, and make is called with ECO_NAME=NAME. The copy is synthesized with the
# release's script and settings, the two netlists are compared register by register, and the cones
# of the changed registers are copied into each released routed layout by flow/eco_change.tcl and
# flow/eco_repair.tcl. The released sources and layouts stay as they are. Release 2.0 has no ECO.
ECO_NAME ?= none
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl tb model tests design.json Makefile tools scripts
ECO_SOURCES := $(sort $(shell find $(ECO_COPIED) -type f))
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_COMPARE := $(ECO_DIR)/compare
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_LAYOUT := $(ECO_DIR)/$(VARIANT)
ECO_STAGE := 7_$(ECO_NAME)
ECO_GDS := $(ECO_LAYOUT)/$(TOP).gds
ECO_LIBS := $(STD_LIB) $(SRAM_LIBS)
.PHONY: eco-tree eco-synth eco-patch eco-layout eco-gds eco-picture

$(ECO_DIR)/tree.stamp: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(call update_stamp,$^,$(ECO_NAME))

$(ECO_DIR)/design.json: $(ECO_DIR)/tree.stamp scripts/eco_design.py
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/$(ECO_NAME)"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_TREE) --no-backup-if-mismatch -F 0 < $$patch > $(ECO_DIR)/patch.log || \
	    { cat $(ECO_DIR)/patch.log; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO_TREE) $(ECO_TREE)/design.json $@

eco-tree: $(ECO_DIR)/design.json

# Tests of the changed copy: the model's self-test, its generated cases and the unit benches, each
# run in the copy by the copy's own Makefile
.PHONY: eco-model eco-tests
eco-model: $(ECO_DIR)/design.json
	$(MAKE) -C $(ECO_TREE) --no-print-directory model-test generated

eco-tests: eco-model
	$(MAKE) -C $(ECO_TREE) --no-print-directory -j 3 unit

# Synthesis of the changed copy, with the release's script and settings
$(ECO_DIR)/synth/inputs.stamp: $(ECO_DIR)/design.json $(SDC_FUNC) $(SYNTH_SCRIPT) $(SRAM_LIBS) FORCE
	$(call update_stamp,$(filter-out $(ECO_DIR)/design.json,$^) $(sort $(wildcard $(ECO_TREE)/rtl/*.sv)),$(DONT_USE))

$(ECO_NETLIST): RTL_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/*.sv))
$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.stamp
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D))

eco-synth: $(ECO_NETLIST)

# Registers whose next state the change alters, and the cells of their cones
# A register that only the changed netlist has gets a stand-in that holds its value in a copy of
# the release netlist, so that the two pair one to one.
ECO_CONE = $(PYTHON) scripts/eco_cone.py --top $(TOP) $(foreach lib,$(ECO_LIBS),--lib $(lib))

$(ECO_COMPARE)/points.txt: $(NETLIST) $(ECO_NETLIST) scripts/eco_cone.py tools/comparison_points.py
	rm -rf $(@D)
	mkdir -p $(@D)/inputs
	$(ECO_CONE) placeholders --release $(NETLIST) --changed $(ECO_NETLIST) --out $(@D)/inputs/release.v \
		--new-registers $(@D)/new_registers.txt
	cp $(ECO_NETLIST) $(@D)/inputs/changed.v
	$(call run_netlist_comparison,$(@D))
	@cat $@

$(ECO_PATCH): $(ECO_COMPARE)/points.txt
	$(ECO_CONE) cone --changed $(ECO_NETLIST) --points $< --new-registers $(ECO_COMPARE)/new_registers.txt --out $@

eco-patch: $(ECO_PATCH)

# The ECO on each outline's released routed layout
# The first round makes the change, places the new cells and routes the changed nets. The second
# repairs them on the first round's wires as sign-off extracts them, and routes what it changed. The
# report times the result on its own extracted wires and gives the verdict on what the change added.
ECO_FIRST := $(ECO_STAGE)_first
ECO_FLOW_ENV = ECO_FROM=6_release ECO_TO=$(ECO_STAGE) ECO_PREFIX=$(ECO_NAME) ECO_PATCH=$(ECO_PATCH) \
	$(FLOW_ENV) FLOW_OUT=$(ECO_LAYOUT)
ECO_EXTRACT_ENV = KIT_TECH_LEF=$(TECH_LEF) RCX_RULES_DIR=$(RCX_RULES_DIR) $(FLOW_ENV) FLOW_OUT=$(ECO_LAYOUT)
ECO_VERDICT := $(ECO_LAYOUT)/$(ECO_STAGE)_verdict.txt

$(ECO_LAYOUT)/6_release.odb: $(LAYOUT_DIR)/6_eco.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_LAYOUT)/$(ECO_FIRST).stamp: $(ECO_LAYOUT)/6_release.odb $(ECO_PATCH) $(SCENE_FLOW) flow/eco_change.tcl \
		flow/eco_procs.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(ECO_LAYOUT)/$(ECO_FIRST).odb: $(ECO_LAYOUT)/$(ECO_FIRST).stamp
	$(ECO_FLOW_ENV) $(call run_router,flow/eco_change.tcl,$(ECO_LAYOUT)/$(ECO_FIRST).log) || \
		{ grep -E "^(Error|eco:)" $(ECO_LAYOUT)/$(ECO_FIRST).log; exit 1; }
	@grep "^eco:" $(ECO_LAYOUT)/$(ECO_FIRST).log

ECO_SPEFS := $(foreach stage,$(ECO_FIRST) $(ECO_STAGE),$(ECO_LAYOUT)/$(stage)_ss_100C_1v60.spef)
$(ECO_SPEFS): $(ECO_LAYOUT)/%_ss_100C_1v60.spef: $(ECO_LAYOUT)/%.odb flow/extract.tcl $(TECH_LEF)
	STAGE=$* $(ECO_EXTRACT_ENV) $(call run_extraction,flow/extract.tcl,$(ECO_LAYOUT)/$*_extract.log) || \
		{ tail -n 20 $(ECO_LAYOUT)/$*_extract.log; exit 1; }

$(ECO_LAYOUT)/$(ECO_STAGE).stamp: $(ECO_LAYOUT)/$(ECO_FIRST).odb $(ECO_LAYOUT)/$(ECO_FIRST)_ss_100C_1v60.spef \
		$(SCENE_FLOW) flow/eco_repair.tcl flow/eco_procs.tcl FORCE
	$(call update_stamp,$^,$(VARIANT))

$(ECO_LAYOUT)/$(ECO_STAGE).odb: $(ECO_LAYOUT)/$(ECO_STAGE).stamp
	$(ECO_FLOW_ENV) $(call run_router,flow/eco_repair.tcl,$(ECO_LAYOUT)/$(ECO_STAGE).log) || \
		{ grep -E "^(Error|eco:)" $(ECO_LAYOUT)/$(ECO_STAGE).log; exit 1; }
	@grep "^eco:" $(ECO_LAYOUT)/$(ECO_STAGE).log

$(ECO_LAYOUT)/$(ECO_STAGE).def $(ECO_LAYOUT)/$(ECO_STAGE).v: $(ECO_LAYOUT)/$(ECO_STAGE).odb ;

$(ECO_VERDICT): $(ECO_LAYOUT)/$(ECO_STAGE)_ss_100C_1v60.spef $(ECO_PATCH) $(SCENE_FLOW) flow/eco_report.tcl
	$(ECO_FLOW_ENV) $(call run_router,flow/eco_report.tcl,$(ECO_LAYOUT)/$(ECO_STAGE)_report.log) || \
		{ grep -E "^(Error|eco:)" $(ECO_LAYOUT)/$(ECO_STAGE)_report.log; exit 1; }
	@cat $@

$(ECO_LAYOUT)/7_gds.stamp: $(ECO_LAYOUT)/$(ECO_STAGE).def $(ECO_VERDICT) flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(LAYOUT_TECH_LEF) \
		$(LAYOUT_STD_LEF) $(SRAM_LAYOUT_LEFS) $(STD_GDS) $(SRAM_GDS) FORCE
	$(call update_stamp,$^,$(VARIANT))

$(ECO_GDS): $(ECO_LAYOUT)/7_gds.stamp
	TOP=$(TOP) DEF=$(ECO_LAYOUT)/$(ECO_STAGE).def GDS=$@ PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(LAYOUT_TECH_LEF) \
		STD_LEF=$(LAYOUT_STD_LEF) SRAM_LEFS="$(SRAM_LAYOUT_LEFS)" STD_GDS=$(STD_GDS) SRAM_GDS="$(SRAM_GDS)" \
		$(KLAYOUT_PYTHON) flow/gds.py > $(ECO_LAYOUT)/7_gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/7_gds.log; exit 1; }
	@grep "^gds:" $(ECO_LAYOUT)/7_gds.log

eco-layout: $(ECO_LAYOUT)/$(ECO_STAGE).odb $(ECO_VERDICT)
eco-gds: $(ECO_GDS)

# Picture of the new cells, highlighted among the release cells around them
$(ECO_LAYOUT)/$(ECO_STAGE)_cells.png: $(ECO_LAYOUT)/$(ECO_STAGE).odb flow/eco_picture.tcl flow/eco_picture_views.tcl
	STAGE=$(ECO_STAGE) ECO_PREFIX=$(ECO_NAME) $(FLOW_ENV) FLOW_OUT=$(ECO_LAYOUT) \
		$(call run_viewer,flow/eco_picture.tcl,$(ECO_LAYOUT)/$(ECO_STAGE)_picture.log)

# Picture of the core_clk tree of a routed layout, beside the record of the tree
.PHONY: clock-picture
clock-picture: $(LAYOUT_DIR)/6_eco.def
	STAGE=6_eco $(FLOW_ENV) $(call run_viewer,flow/clock_picture.tcl,$(LAYOUT_DIR)/6_eco_clock_picture.log) || \
		{ tail -n 20 $(LAYOUT_DIR)/6_eco_clock_picture.log; exit 1; }
	convert $(LAYOUT_DIR)/6_eco_clock.png -resize 900x PNG8:runs/images/clock_tree_$(VARIANT).png

eco-picture: $(ECO_LAYOUT)/$(ECO_STAGE)_cells.png
	convert $< -resize 900x PNG8:runs/images/$(ECO_NAME)_$(VARIANT)_cells.png

# Goals of an ECO layout, from its patch and change report, for its sign-off configuration
.PHONY: eco-goals
eco-goals: $(ECO_LAYOUT)/goals.toml

# The ECO's goals on its size, planned from the patch and the change report before a sign-off run
# reads them
$(ECO_LAYOUT)/goals.toml: $(ECO_LAYOUT)/$(ECO_STAGE).odb $(ECO_PATCH) scripts/eco_goals.py
	$(PYTHON) scripts/eco_goals.py --patch $(ECO_PATCH) --change $(ECO_LAYOUT)/$(ECO_STAGE)_change.rpt --toml $@

# Sign-off of an ECO layout, in a configuration of its own with the same limits
SIGNOFF_CONFIG_$(ECO_NAME)_base := signoff/$(TOP)_$(ECO_NAME).toml
SIGNOFF_CONFIG_$(ECO_NAME)_narrow := signoff/$(TOP)_narrow_$(ECO_NAME).toml
ECO_SIGNOFF := $(ECO_NAME)_$(VARIANT)
.PHONY: eco-picture signoff-eco

# A sign-off run reads the changed sources for most of an hour, and any make that sees the Makefile
# or scripts/ changed rebuilds the tree meanwhile (run S19 lost its mutant check's files that way).
# Each configuration's run therefore reads its own copy, which only this target writes, and which
# must equal the tree and its design file but for the folder.
ECO_SIGNOFF_SOURCES := $(ECO_DIR)/signoff_$(VARIANT)
.PHONY: eco-signoff-sources
eco-signoff-sources: $(ECO_DIR)/design.json
	rm -rf $(ECO_SIGNOFF_SOURCES)
	mkdir -p $(ECO_SIGNOFF_SOURCES)
	cp -r $(ECO_TREE) $(ECO_SIGNOFF_SOURCES)/tree
	diff -r $(ECO_TREE) $(ECO_SIGNOFF_SOURCES)/tree
	$(PYTHON) scripts/eco_design.py $(ECO_SIGNOFF_SOURCES)/tree $(ECO_SIGNOFF_SOURCES)/tree/design.json \
		$(ECO_SIGNOFF_SOURCES)/design.json
	sed 's|"$(ECO_SIGNOFF_SOURCES)/tree/|"$(ECO_TREE)/|; s| +cases=$(ECO_SIGNOFF_SOURCES)/tree/| +cases=$(ECO_TREE)/|' \
		$(ECO_SIGNOFF_SOURCES)/design.json | diff - $(ECO_DIR)/design.json

signoff-eco: $(ECO_GDS) eco-signoff-sources $(ECO_LAYOUT)/goals.toml
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG_$(ECO_SIGNOFF)) --out $(SIGNOFF_OUT)/full_$(ECO_SIGNOFF) \
		> $(SIGNOFF_OUT)/full_$(ECO_SIGNOFF).log 2>&1 || true
	@grep -E "^(FAIL|OPEN|ERROR) " $(SIGNOFF_OUT)/full_$(ECO_SIGNOFF).log || true
	@tail -n 1 $(SIGNOFF_OUT)/full_$(ECO_SIGNOFF).log
	@tail -n 1 $(SIGNOFF_OUT)/full_$(ECO_SIGNOFF).log | grep -q "^SIGNOFF PASS"

# Own checks of an ECO layout: equivalence with the changed RTL, scan flush, clock tree, pins
# against the released layout of the same outline, and the floorplan rules
ECO_CHECKS := $(BUILD)/checks/$(ECO_NAME)_$(VARIANT)
.PHONY: eco-checks eco-pins-fails eco-verdict-fails

# The checks read copies of the layout, so that none of their rules can rebuild it.
eco-checks: $(ECO_LAYOUT)/$(ECO_STAGE).odb
	rm -rf $(ECO_CHECKS)
	mkdir -p $(ECO_CHECKS)/inputs
	cp $(ECO_LAYOUT)/$(ECO_STAGE).odb $(ECO_LAYOUT)/$(ECO_STAGE).def $(ECO_LAYOUT)/$(ECO_STAGE).v $(ECO_CHECKS)/inputs/
	cp $(LAYOUT_DIR)/2_floorplan_area.rpt $(LAYOUT_DIR)/3_place_freeze_density.rpt $(ECO_CHECKS)/inputs/
	$(MAKE) --no-print-directory EQUIV_NETLIST=$(ECO_CHECKS)/inputs/$(ECO_STAGE).v EQUIV_DIR=$(ECO_CHECKS)/equiv \
		RTL_FILES="$(sort $(wildcard $(ECO_TREE)/rtl/*.sv))" EQUIV_STAGES=$(ECO_DIR)/synth/stages \
		EQUIV_GOLDEN=$(ECO_NETLIST) equiv
	$(MAKE) --no-print-directory SCAN_NETLIST=$(ECO_CHECKS)/inputs/$(ECO_STAGE).v SCAN_DIR=$(ECO_CHECKS)/scan \
		scan-flush scan-flush-fails
	$(MAKE) --no-print-directory CLOCK_DB=$(ECO_CHECKS)/inputs/$(ECO_STAGE).odb CLOCK_DIR=$(ECO_CHECKS)/clock \
		clock-report clock-report-fails
	$(PYTHON) scripts/compare_pins.py --same-outline $(LAYOUT_DIR)/6_eco.def $(ECO_CHECKS)/inputs/$(ECO_STAGE).def
	sed -n 's/^added \([^ ]*\) .*/\1/p' $(ECO_LAYOUT)/$(ECO_STAGE)_change.rpt > $(ECO_CHECKS)/inputs/added_cells.txt
	$(MAKE) --no-print-directory CHECK_DEF=$(ECO_CHECKS)/inputs/$(ECO_STAGE).def \
		CHECK_CELLS=$(ECO_CHECKS)/inputs/added_cells.txt check-floorplan

# The ECO's verdict must refuse its own layout timed against a core_clk of 5 ns, where the changed
# paths miss setup.
ECO_VERDICT_FAULT := $(ECO_CHECKS)/verdict_faulty
eco-verdict-fails: $(ECO_VERDICT)
	rm -rf $(ECO_VERDICT_FAULT)
	mkdir -p $(ECO_VERDICT_FAULT)
	cp $(ECO_LAYOUT)/$(ECO_STAGE).odb $(ECO_LAYOUT)/$(ECO_STAGE)_change.rpt $(ECO_LAYOUT)/$(ECO_STAGE)_*.spef \
		$(ECO_VERDICT_FAULT)/
	sed 's/^create_clock -name core_clk -period 11.764 /create_clock -name core_clk -period 5.0 /' $(SDC_FUNC) \
		> $(ECO_VERDICT_FAULT)/func.sdc
	grep -q "^create_clock -name core_clk -period 5.0 " $(ECO_VERDICT_FAULT)/func.sdc
	! $(ECO_FLOW_ENV) FLOW_OUT=$(ECO_VERDICT_FAULT) SDC_FUNC=$(ECO_VERDICT_FAULT)/func.sdc \
		$(call run_router,flow/eco_report.tcl,$(ECO_VERDICT_FAULT)/report.log)
	grep "^eco: negative slack: func_slow   max" $(ECO_VERDICT_FAULT)/report.log
	test ! -f $(ECO_VERDICT_FAULT)/$(ECO_STAGE)_verdict.txt

# The pin comparison of a change must refuse the other outline's layout.
eco-pins-fails:
	@mkdir -p $(BUILD)/checks
	! $(PYTHON) scripts/compare_pins.py --same-outline $(FLOW_BUILD)/base/6_eco.def $(FLOW_BUILD)/narrow/6_eco.def \
		> $(BUILD)/checks/eco_pins_faulty.log
	grep -q "^FAIL die outline: the east edge moved" $(BUILD)/checks/eco_pins_faulty.log

# Whole sign-off
# Both outlines are rebuilt to GDS and then judged by the sign-off command and by our own scripts.
# Each step runs in its own make, and every check runs whatever the checks before it gave. A failed
# build ends the run, because nothing after it could be judged. A sign-off run passes here only
# with SIGNOFF PASS, since an OPEN verdict still has misses.
SIGNOFF_LOG := $(SIGNOFF_OUT)/steps
define signoff_step
@mkdir -p $(SIGNOFF_LOG); start=$$(date +%s); \
if $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
printf "%-16s %s %5d s  %s\n" $(1) $$verdict $$(($$(date +%s) - start)) "$(2)" | tee -a $(SIGNOFF_LOG)/summary.txt; \
grep "^SIGNOFF " $(SIGNOFF_LOG)/$(1).log | tail -n 1 | sed 's/^/    /' | tee -a $(SIGNOFF_LOG)/summary.txt; \
if [ $$verdict = FAIL ]; then \
  tail -n 20 $(SIGNOFF_LOG)/$(1).log; \
  $(if $(3),echo; cat $(SIGNOFF_LOG)/summary.txt; echo "make signoff: FAIL"; exit 1;) \
fi
endef

signoff-full: $(GDS)
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG_$(VARIANT)) --out $(SIGNOFF_OUT)/full_$(VARIANT) \
		> $(SIGNOFF_OUT)/full_$(VARIANT).log 2>&1 || true
	@grep -E "^(FAIL|OPEN|ERROR) " $(SIGNOFF_OUT)/full_$(VARIANT).log || true
	@tail -n 1 $(SIGNOFF_OUT)/full_$(VARIANT).log
	@tail -n 1 $(SIGNOFF_OUT)/full_$(VARIANT).log | grep -q "^SIGNOFF PASS"

signoff:
	@rm -rf $(SIGNOFF_LOG)
	$(call signoff_step,synth,synth,stop)
	$(call signoff_step,build_base,VARIANT=base eco gds,stop)
	$(call signoff_step,build_narrow,VARIANT=narrow eco gds,stop)
	$(call signoff_step,signoff_base,VARIANT=base signoff-full)
	$(call signoff_step,signoff_narrow,VARIANT=narrow signoff-full)
	$(call signoff_step,floorplan_base,VARIANT=base check-floorplan check-floorplan-fails pin-list pin-list-fails check-routed check-routed-fails supply-feeds supply-feeds-fails)
	$(call signoff_step,floorplan_narrow,VARIANT=narrow check-floorplan pin-list check-routed supply-feeds)
	$(call signoff_step,xcheck,xcheck xcheck-fails)
	$(call signoff_step,equiv_base,VARIANT=base EQUIV_NETLIST=$(FLOW_BUILD)/base/6_eco.v equiv equiv-fails)
	$(call signoff_step,equiv_narrow,VARIANT=narrow EQUIV_NETLIST=$(FLOW_BUILD)/narrow/6_eco.v equiv)
	$(call signoff_step,scan_base,VARIANT=base SCAN_NETLIST=$(FLOW_BUILD)/base/6_eco.v scan-flush scan-flush-fails)
	$(call signoff_step,scan_narrow,VARIANT=narrow SCAN_NETLIST=$(FLOW_BUILD)/narrow/6_eco.v scan-flush scan-flush-fails)
	$(call signoff_step,gatesim,-k -j 14 gatesim gatesim-fails)
	$(call signoff_step,clock_base,VARIANT=base pending-verdict clock-report clock-report-fails clock-report-pending)
	$(call signoff_step,clock_narrow,VARIANT=narrow clock-report clock-report-fails clock-report-pending)
	$(call signoff_step,pins,PINS_FIRST=$(FLOW_BUILD)/base/6_eco.def PINS_NARROW=$(FLOW_BUILD)/narrow/6_eco.def compare-pins compare-pins-fails pin-tables pin-tables-fails)
	$(call signoff_step,unit,-j 3 unit sram-wrapper-fails ingress-mutants-fails classifier-mutants-fails defects-fail lanes-two lanes-two-fails)
	$(call signoff_step,mutants,mutant-proofs mutant-proofs-fails)
	$(call signoff_step,release,release-equiv release-equiv-fails)
	$(call signoff_step,handoff,handoff,stop)
	$(call signoff_step,liberty_base,VARIANT=base check-liberty check-liberty-fails check-abstract-fails check-sdc-fails views-timing views-timing-fails)
	$(call signoff_step,liberty_narrow,VARIANT=narrow check-liberty check-liberty-fails check-abstract-fails check-sdc-fails views-timing)
	$(call signoff_step,sram_slew_base,VARIANT=base sram-slew-verdict sram-slew-fails sram-slew)
	$(call signoff_step,sram_slew_narrow,VARIANT=narrow sram-slew)
	@echo; cat $(SIGNOFF_LOG)/summary.txt
	@if grep -q "^[^ ]* *FAIL " $(SIGNOFF_LOG)/summary.txt; then echo "make signoff: FAIL"; exit 1; fi
	@echo "make signoff: PASS"

# Clock tree report
# Insertion delay and skew at every sink of both trees, the macro clock pins included, on the
# routed layout at each corner in both modes, and the slew of every stage of core_clk's trunk at
# the slow corner. Each corner is timed in a session of its own, and a last session checks the
# tables and gives the verdict. A corner that fails leaves no whole table, which fails the verdict.
CLOCK_DB ?= $(LAYOUT_DIR)/6_eco.odb
CLOCK_DEF ?= $(CLOCK_DB:.odb=.def)
CLOCK_DIR := $(BUILD)/clock/$(VARIANT)
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: clock-report clock-report-fails

# $(1) layout, $(2) output folder
# The wires of each corner are extracted from the layout's DEF first, as the hand-off extracts them.
define clock_corners
rm -rf $(2)
mkdir -p $(2)
CLOCK_DEF=$(1:.odb=.def) CLOCK_OUT=$(2) KIT_TECH_LEF=$(TECH_LEF) RCX_RULES_DIR=$(RCX_RULES_DIR) $(FLOW_ENV) \
  $(call run_extraction,scripts/extract_corners.tcl,$(2)/extract.log) || tail -n 3 $(2)/extract.log
for corner in $(CLOCK_CORNERS); do \
  CLOCK_CORNER=$$corner CLOCK_DB=$(1) CLOCK_OUT=$(2) CELL_LIB_DIR=$(STD_CELLS)/lib $(FLOW_ENV) \
    $(call run_router,scripts/report_clock_tree.tcl,$(2)/$$corner.log) || tail -n 3 $(2)/$$corner.log; \
done
endef
clock_verdict = CLOCK_DB=$(1) CLOCK_OUT=$(2) $(FLOW_ENV) $(call run_router,scripts/report_clock_tree.tcl,$(2)/verdict.log)

CLOCK_REPORT := $(CLOCK_DIR)/report
clock-report: $(CLOCK_DB) $(SRAM_LIBS) $(SRAM_LAYOUT_LEFS)
	$(call clock_corners,$(CLOCK_DB),$(CLOCK_REPORT))
	$(call clock_verdict,$(CLOCK_DB),$(CLOCK_REPORT)) || \
		{ grep -E "^(FAIL|OPEN)" $(CLOCK_REPORT)/verdict.log || tail -n 5 $(CLOCK_REPORT)/verdict.log; exit 1; }
	@cat $(CLOCK_REPORT)/clock_tree.rpt
	@grep -E "^(PASS|OPEN|FIGURE|clock_tree)" $(CLOCK_REPORT)/verdict.log

# Arrivals at the heads of core_clk, on the placement estimates with which the tree's stage sizes
# the heads and on the routed layout's slow-corner extraction from the clock report, and the
# estimate's error head by head (record runs/clock-tree.rst, run A1). An analysis, with no verdict.
CLOCK_HEADS := $(BUILD)/clock_heads/$(VARIANT)
.PHONY: clock-heads
clock-heads: $(LAYOUT_DIR)/4_cts.odb $(CLOCK_DB)
	@test -f $(CLOCK_REPORT)/parasitics/ss_100C_1v60.spef || \
		{ echo "clock-heads: $(CLOCK_REPORT)/parasitics/ss_100C_1v60.spef is missing (make clock-report)"; exit 1; }
	mkdir -p $(CLOCK_HEADS)
	CLOCK_HEADS_DB=$(LAYOUT_DIR)/4_cts.odb CLOCK_HEADS_OUT=$(CLOCK_HEADS)/estimated.txt $(FLOW_ENV) \
		$(call run_router,scripts/clock_heads.tcl,$(CLOCK_HEADS)/estimated.log) || { tail -n 20 $(CLOCK_HEADS)/estimated.log; exit 1; }
	CLOCK_HEADS_DB=$(CLOCK_DB) CLOCK_HEADS_SPEF=$(CLOCK_REPORT)/parasitics/ss_100C_1v60.spef \
		CLOCK_HEADS_OUT=$(CLOCK_HEADS)/routed.txt $(FLOW_ENV) \
		$(call run_router,scripts/clock_heads.tcl,$(CLOCK_HEADS)/routed.log) || { tail -n 20 $(CLOCK_HEADS)/routed.log; exit 1; }
	$(PYTHON) scripts/clock_heads_summary.py $(CLOCK_HEADS)/estimated.txt $(CLOCK_HEADS)/routed.txt | tee $(CLOCK_HEADS)/summary.txt

# Slack of every SRAM chip-select path at ss with a clock gate in place of each macro pin's head:
# the path ends three stages earlier and takes the gate's setup (design review DR-Q4). It reads a
# routed layout without port gates, GATE_STAGE in GATE_FROM with that stage's SPEF files beside it.
# An analysis, with no verdict.
GATE_FROM ?= $(LAYOUT_DIR)
GATE_STAGE ?= 6_eco
GATE_BUDGET := $(BUILD)/gate_budget/$(VARIANT).txt
.PHONY: gate-budget
gate-budget: $(SRAM_LIBS)
	@mkdir -p $(dir $(GATE_BUDGET))
	GATE_STAGE=$(GATE_STAGE) GATE_CELL=sky130_fd_sc_hd__sdlclkp_4 GATE_OUT=$(GATE_BUDGET) $(FLOW_ENV) FLOW_OUT=$(GATE_FROM) \
		$(call run_router,scripts/gate_budget.tcl,$(GATE_BUDGET:.txt=.log)) || { tail -n 20 $(GATE_BUDGET:.txt=.log); exit 1; }
	@cat $(GATE_BUDGET)

# A copy of the routed layout with one macro clock pin open, one on the core_clk port, one capture
# flop's clock open and a detour of 1.2 mm on a hub's net must fail on exactly the items that these
# faults break. The macro pin on the port's net also loads the root, which delays every sink by
# about 0.06 ns, and the detour delays the sinks below its hub, so whether the insertion verdict
# (latest sink at most 3.0 ns) fails on the copy depends on the layout's margin: it did on the
# first outline of run M5 (3.046 ns) and not on the narrow one. That verdict and the bound on it,
# which no tree of ours meets, are left out of the comparison; run C24 saw the first fail on release
# 1.1's tree. The copy is judged without the pending list, so that an item listed as open there
# still fails, and the trunk's failure must name the hub with the detour.
CLOCK_FAULTS := tests/cases/clock_faults
clock-report-fails: $(CLOCK_DEF) $(SRAM_LIBS) $(SRAM_LAYOUT_LEFS)
	@mkdir -p $(CLOCK_DIR)
	sh $(CLOCK_FAULTS)/make_faulty_def.sh $(CLOCK_DEF) $(CLOCK_DIR)/faulty.def
	$(call clock_corners,$(CLOCK_DIR)/faulty.def,$(CLOCK_DIR)/faulty)
	! CLOCK_PENDING=/dev/null $(call clock_verdict,$(CLOCK_DIR)/faulty.def,$(CLOCK_DIR)/faulty)
	sed -n 's/^FAIL .*\[clock_\([a-z_]*\)_$(VARIANT)\]$$/\1/p' $(CLOCK_DIR)/faulty/verdict.log | \
		sed '/^insertion$$/d; /^insertion_bound$$/d' | sort -u > $(CLOCK_DIR)/faulty.keys
	diff $(CLOCK_FAULTS)/expected_failures.txt $(CLOCK_DIR)/faulty.keys
	grep -E "^FAIL .* core_clk_hub_1_1 [0-9.]+ ps .*\[clock_trunk_slew_$(VARIANT)\]$$" $(CLOCK_DIR)/faulty/verdict.log
	@grep -E "^FAIL" $(CLOCK_DIR)/faulty/verdict.log

# The clock report's own tables with core_clk's latest sink at ss moved later, judged with the
# project's list (specification, section Clocking): at the figure that the row
# clock_insertion_bound_VARIANT lists, the bound must stay open and the verdict pass; 0.001 ns
# later, at 2.950 ns and at 2.999 ns, all within the 3.0 ns limit, it must fail on the bound alone.
# Without such a row, each later sink must fail on the bound as well.
CLOCK_PENDING_CASES := tests/cases/clock_pending
.PHONY: clock-report-pending
clock-report-pending: $(CLOCK_DB) $(SRAM_LIBS) $(SRAM_LAYOUT_LEFS)
	@test -f $(CLOCK_REPORT)/sinks_ss_100C_1v60_func.txt || \
		{ echo "clock-report-pending: no tables in $(CLOCK_REPORT) (make clock-report)"; exit 1; }
	@figure=$$(sed -n 's/^clock_insertion_bound_$(VARIANT)  *up to: \([0-9.]*\) ns;.*$$/\1/p' signoff/pending); \
	if [ -n "$$figure" ]; then \
		cases="$$figure $$(awk -v f=$$figure 'BEGIN { printf "%.3f", f + 0.001 }') 2.950 2.999"; \
	else \
		figure=-; cases="2.950 2.999"; \
	fi; \
	misses=0; \
	for value in $$cases; do \
		out=$(CLOCK_DIR)/pending/$$value; \
		sh $(CLOCK_PENDING_CASES)/set_latest.sh $(CLOCK_REPORT) $$out $$value || exit 1; \
		$(call clock_verdict,$(CLOCK_DB),$$out); status=$$?; \
		sh $(CLOCK_PENDING_CASES)/check.sh $$out/verdict.log $$status $$value $$figure $(VARIANT) || misses=$$((misses + 1)); \
	done; \
	echo "clock-report-pending $(VARIANT): $$misses of $$(echo $$cases | wc -w) cases missed"; \
	[ $$misses -eq 0 ]

# The verdict of an item against the rows of a pending list, as the clock report and the floorplan
# check give it (scripts/pending_rows.tcl), on cases of its own and on the project's rows
.PHONY: pending-verdict
pending-verdict:
	tclsh tests/cases/pending_verdict/run.tcl scripts/pending_rows.tcl tests/cases/pending_verdict signoff/pending

# Power of a sign-off run by group, from its power per instance and the clock report's tree cells,
# with the macros' clock-pin share at the workload's port activity
POWER_RUN ?= $(SIGNOFF_OUT)/full_$(VARIANT)
POWER_LIB := $(STD_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
.PHONY: power-groups

power-groups: $(SRAM_LIBS)
	@test -f $(CLOCK_REPORT)/tree_cells.txt || { echo "power-groups: no $(CLOCK_REPORT)/tree_cells.txt, run clock-report first"; exit 1; }
	$(PYTHON) scripts/power_groups.py $(POWER_RUN) --tree $(CLOCK_REPORT)/tree_cells.txt --liberty $(POWER_LIB) \
		$(foreach lib,$(SRAM_LIBS),--macro-lib $(lib)) --sdc $(SDC_FUNC) > $(CLOCK_DIR)/power_groups.txt
	@cat $(CLOCK_DIR)/power_groups.txt

# Free registers of a routed netlist by load enable, and the saving of clock gates on the
# qualifying groups and the SRAM ports, from a sign-off run's workload activity and instance power
SURVEY_NETLIST ?= $(LAYOUT_DIR)/6_eco.v
SURVEY_RUN ?= $(SIGNOFF_OUT)/full_$(VARIANT)
SURVEY_ACTIVITY ?= $(SURVEY_RUN)/activity/activity.tcl
SURVEY_DIR := $(BUILD)/survey/$(VARIANT)
.PHONY: register-survey
register-survey: $(SRAM_LIBS)
	@mkdir -p $(SURVEY_DIR)
	$(PYTHON) scripts/register_survey.py $(SURVEY_NETLIST) --activity $(SURVEY_ACTIVITY) --run $(SURVEY_RUN) \
		--liberty $(POWER_LIB) $(foreach lib,$(SRAM_LIBS),--macro-lib $(lib)) --sdc $(SDC_FUNC) \
		--goals $(SIGNOFF_CONFIG_$(VARIANT)) --rtl $(RTL_FILES) > $(SURVEY_DIR)/register_survey.txt
	@cat $(SURVEY_DIR)/register_survey.txt

# Hand-off views
# Each outline's views are written from the routed layout that lies in HANDOFF_FROM, as it is: the
# target builds no layout. HANDOFF_FROM and HANDOFF_OUT may name any routed layout and output
# folder, and the checks then write beside that folder. The timing models come from a copy of the
# functional constraints without the port drivers, since the model would otherwise count the clock
# port's driver into every arc.
HANDOFF_FROM ?= $(LAYOUT_DIR)
HANDOFF_STAGE ?= 6_eco
HANDOFF_OUT ?= $(BUILD)/handoff/$(VARIANT)
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CHECK := $(dir $(HANDOFF_OUT))check/$(notdir $(HANDOFF_OUT))
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=$(HANDOFF_WORK)/func_views.sdc \
	KIT_TECH_LEF=$(TECH_LEF) RCX_RULES_DIR=$(RCX_RULES_DIR) CELL_LIB_DIR=$(STD_CELLS)/lib \
	$(FLOW_ENV)
.PHONY: handoff handoff-views check-abstract-fails check-sdc check-sdc-fails check-liberty check-liberty-fails

# $(1) abstract, $(2) log
check_abstract = ABSTRACT_DB=$(HANDOFF_OUT)/$(TOP).odb ABSTRACT_LEF=$(1) $(call run_router,scripts/check_abstract.tcl,$(2))

# An ECO layout gets the same views, in build/handoff/NAME_VARIANT.
ECO_HANDOFF = VARIANT=$(1) HANDOFF_FROM=$(BUILD)/$(ECO_NAME)/$(1) HANDOFF_STAGE=7_$(ECO_NAME) \
	HANDOFF_OUT=$(BUILD)/handoff/$(ECO_NAME)_$(1)

handoff:
	$(MAKE) VARIANT=base handoff-views
	$(MAKE) VARIANT=narrow handoff-views

handoff-views: $(SRAM_LIBS) $(SRAM_LAYOUT_LEFS)
	@for file in $(HANDOFF_STAGE).odb $(HANDOFF_STAGE).def $(TOP).gds; do \
	  test -f $(HANDOFF_FROM)/$$file || { echo "handoff: $(HANDOFF_FROM)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_FROM)/$(HANDOFF_STAGE).odb $(HANDOFF_OUT)/$(TOP).odb
	cp $(HANDOFF_FROM)/$(HANDOFF_STAGE).def $(HANDOFF_OUT)/$(TOP).def
	cp $(HANDOFF_FROM)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).gds
	sed '/^ *set_driving_cell /d' $(SDC_FUNC) > $(HANDOFF_WORK)/func_views.sdc
	! grep -q set_driving_cell $(HANDOFF_WORK)/func_views.sdc
	$(HANDOFF_ENV) $(call run_router,flow/handoff.tcl,$(HANDOFF_WORK)/handoff.log) || \
		{ grep -E "^(FAIL|Error)" $(HANDOFF_WORK)/handoff.log || tail -n 20 $(HANDOFF_WORK)/handoff.log; exit 1; }
	$(HANDOFF_ENV) $(call run_extraction,flow/handoff_extract.tcl,$(HANDOFF_WORK)/extract.log) || \
		{ tail -n 20 $(HANDOFF_WORK)/extract.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/handoff.log $(HANDOFF_WORK)/extract.log
	$(call check_abstract,$(HANDOFF_OUT)/$(TOP).lef,$(HANDOFF_WORK)/check_abstract.log) || \
		{ grep -E "^(FAIL|Error)" $(HANDOFF_WORK)/check_abstract.log; exit 1; }
	@grep "^check_abstract" $(HANDOFF_WORK)/check_abstract.log
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(call run_router,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$$corner.log) || \
	    { tail -n 20 $(HANDOFF_WORK)/timing_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_ENV) \
	      $(call run_router,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$${mode}_$$corner.log) || \
	      { tail -n 20 $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(MAKE) --no-print-directory check-sdc
	@ls $(HANDOFF_OUT)

# An abstract without the pin host_result_tvalid, with VSS on met4, met3 open and met5 blocked must
# fail on exactly those items.
ABSTRACT_FAULTS := tests/cases/abstract_faults
check-abstract-fails:
	sh $(ABSTRACT_FAULTS)/make_faulty_lef.sh $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_WORK)/faulty.lef
	! $(call check_abstract,$(HANDOFF_WORK)/faulty.lef,$(HANDOFF_WORK)/check_abstract_faulty.log)
	sed -n 's/^FAIL \([^:]*\):.*\[\(abstract_[a-z]*\)\]$$/\1 \2/p' $(HANDOFF_WORK)/check_abstract_faulty.log | \
		LC_ALL=C sort -u > $(HANDOFF_WORK)/check_abstract_faulty.keys
	diff $(ABSTRACT_FAULTS)/expected_failures.txt $(HANDOFF_WORK)/check_abstract_faulty.keys
	@grep -E "^FAIL" $(HANDOFF_WORK)/check_abstract_faulty.log

# Resolved constraints check
# Each mode and corner is timed on the routed layout once with the project's constraints and once
# with the resolved file, each in a session of its own. Both must give the same worst setup and
# hold, the same endpoint counts and the same slack at every port. A session that fails leaves no
# table, which fails the verdict.
SDC_CHECK := $(HANDOFF_CHECK)/sdc

# $(1) role, $(2) folder of the resolved files, $(3) output folder, $(4) modes, $(5) corners
define sdc_sessions
for mode in $(4); do \
  for corner in $(5); do \
    SDC_ROLE=$(1) SDC_MODE=$$mode SDC_CORNER=$$corner SDC_RESOLVED_DIR=$(2) SDC_CHECK_OUT=$(3) $(HANDOFF_ENV) \
      $(call run_router,scripts/check_sdc.tcl,$(3)/$${mode}_$${corner}_$(1).log) || tail -n 3 $(3)/$${mode}_$${corner}_$(1).log; \
  done; \
done
endef
sdc_verdict = SDC_ROLE=verdict SDC_CHECK_OUT=$(1) SDC_MODES="$(2)" SDC_CORNERS="$(3)" tclsh scripts/check_sdc.tcl > $(1)/verdict.log 2>&1

check-sdc:
	rm -rf $(SDC_CHECK)
	mkdir -p $(SDC_CHECK)
	$(call sdc_sessions,project,$(HANDOFF_OUT),$(SDC_CHECK),$(HANDOFF_MODES),$(HANDOFF_CORNERS))
	$(call sdc_sessions,resolved,$(HANDOFF_OUT),$(SDC_CHECK),$(HANDOFF_MODES),$(HANDOFF_CORNERS))
	$(call sdc_verdict,$(SDC_CHECK),$(HANDOFF_MODES),$(HANDOFF_CORNERS)) || \
		{ grep -E "^(FAIL|check_sdc)" $(SDC_CHECK)/verdict.log | head -n 40; exit 1; }
	@cat $(SDC_CHECK)/sdc.rpt $(SDC_CHECK)/verdict.log

# The delivered views timed in sign-off's timer, against the figures of the sign-off run of the same
# layout (VIEWS_SIGNOFF, its report.json): every worst setup and hold slack of both modes at every
# corner within 2 ps. The router's timer gave 2.3 ps less setup slack than sign-off on the narrow
# outline's slow corner with the same files (record runs/handoff-views.rst, run H2).
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/full_$(VARIANT)/report.json
VIEWS_TIMING := $(HANDOFF_CHECK)/views_timing
VIEWS_ENV = TOP=$(TOP) HANDOFF_OUT=$(HANDOFF_OUT) VIEWS_OUT=$(VIEWS_TIMING) TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) \
	SRAM_LEFS="$(SRAM_LAYOUT_LEFS)" CELL_LIB_DIR=$(STD_CELLS)/lib SRAM_LIBS="$(SRAM_LIBS)"
.PHONY: views-timing views-timing-fails
views-timing: $(SRAM_LIBS) $(SRAM_LAYOUT_LEFS)
	@test -f $(VIEWS_SIGNOFF) || { echo "views-timing: $(VIEWS_SIGNOFF) is missing (VIEWS_SIGNOFF)"; exit 1; }
	rm -rf $(VIEWS_TIMING)
	mkdir -p $(VIEWS_TIMING)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEWS_ENV) \
	      $(call run_timer,scripts/views_timing.tcl,$(VIEWS_TIMING)/$${mode}_$$corner.log) || \
	      tail -n 3 $(VIEWS_TIMING)/$${mode}_$$corner.log; \
	  done; \
	done
	$(PYTHON) scripts/views_timing.py $(VIEWS_TIMING) $(VIEWS_SIGNOFF) > $(VIEWS_TIMING)/verdict.log; \
	  status=$$?; cat $(VIEWS_TIMING)/verdict.log; exit $$status

# The same tables against a copy of sign-off's figures with one hold slack 3 ps larger must fail on
# exactly that figure.
VIEWS_FAULTS := tests/cases/views_faults
views-timing-fails: views-timing
	$(PYTHON) $(VIEWS_FAULTS)/shift_figure.py $(VIEWS_SIGNOFF) $(VIEWS_TIMING)/faulty_report.json
	! $(PYTHON) scripts/views_timing.py $(VIEWS_TIMING) $(VIEWS_TIMING)/faulty_report.json > $(VIEWS_TIMING)/faulty.log
	sed -n 's/^FAIL \([^ ]* [^ ]* [^ :]*\):.*/\1/p' $(VIEWS_TIMING)/faulty.log > $(VIEWS_TIMING)/faulty.keys
	diff $(VIEWS_FAULTS)/expected_failures.txt $(VIEWS_TIMING)/faulty.keys
	@grep "^FAIL" $(VIEWS_TIMING)/faulty.log

# SRAM input slew
# The slew at every input of the eight macros but the clocks is read in OpenROAD's timer, which
# sign-off runs, on the delivered netlist with the SPEF of each corner and the resolved constraints
# of each mode, one mode and corner a session, and held to SRAM_INPUT_SLEW by class of input. A
# session that fails leaves no table, which fails the verdict. SRAM_SLEW_VIEWS may name another
# folder of views.
SRAM_SLEW_VIEWS ?= $(HANDOFF_OUT)
SRAM_SLEW_DIR := $(BUILD)/sram_slew/$(notdir $(HANDOFF_OUT))
SRAM_SLEW_ENV = TOP=$(TOP) TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEFS="$(SRAM_LAYOUT_LEFS)" \
	CELL_LIB_DIR=$(STD_CELLS)/lib SRAM_LIBS="$(SRAM_LIBS)"
.PHONY: sram-slew sram-slew-tables sram-slew-fails sram-slew-verdict

# $(1) folder of views, $(2) output folder
define sram_slew_sessions
rm -rf $(2)
mkdir -p $(2)
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    SRAM_SLEW_ROLE=measure SRAM_SLEW_MODE=$$mode SRAM_SLEW_CORNER=$$corner SRAM_SLEW_VIEWS=$(1) SRAM_SLEW_OUT=$(2) \
      $(SRAM_SLEW_ENV) $(call run_timer,scripts/sram_slew.tcl,$(2)/$${mode}_$$corner.log) || \
      tail -n 3 $(2)/$${mode}_$$corner.log; \
  done; \
done
endef
sram_slew_verdict = SRAM_SLEW_ROLE=verdict SRAM_SLEW_OUT=$(1) SRAM_SLEW_LIMIT=$(SRAM_INPUT_SLEW) VARIANT=$(VARIANT) \
	tclsh scripts/sram_slew.tcl > $(1)/verdict.log 2>&1
# The table, then the first failures and the closing line
sram_slew_show = awk 'NR <= 60 || /^sram_slew/' $(1)/verdict.log

sram-slew-tables: $(SRAM_LIBS) $(SRAM_LAYOUT_LEFS)
	$(call sram_slew_sessions,$(SRAM_SLEW_VIEWS),$(SRAM_SLEW_DIR)/views)

sram-slew: sram-slew-tables
	$(call sram_slew_verdict,$(SRAM_SLEW_DIR)/views); status=$$?; \
	  $(call sram_slew_show,$(SRAM_SLEW_DIR)/views); exit $$status

# A copy of the views whose SPEF files put 0.5 pF on the net into each of two address inputs: one
# that no pending row names (SRAM_SLEW_FAULT_PIN) and one that the first outline's address row
# names (SRAM_SLEW_LISTED_PIN), which the load drives far past its listed figure. Read with no
# pending list, the copy must fail on both at every corner and in both modes, and on what fails on
# the views themselves. Read with the project's list, it must fail on those two inputs alone, since
# a row opens only the inputs that it names, each up to its figure.
SRAM_SLEW_FAULTS := tests/cases/sram_slew_faults
SRAM_SLEW_FAULT_MACRO := u_queue_low/u_macro
SRAM_SLEW_FAULT_PIN := addr1[2]
SRAM_SLEW_LISTED_PIN := addr0[4]
SRAM_SLEW_FAULTY := $(SRAM_SLEW_DIR)/faulty
sram_slew_keys = sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(1)/verdict.log | LC_ALL=C sort -u > $(2)

sram-slew-fails: sram-slew-tables
	rm -rf $(SRAM_SLEW_FAULTY)
	mkdir -p $(SRAM_SLEW_FAULTY)/views $(SRAM_SLEW_FAULTY)/clean $(SRAM_SLEW_FAULTY)/listed
	grep '^sram_slew_address_base ' signoff/pending | grep -qF ' $(SRAM_SLEW_FAULT_MACRO)/$(SRAM_SLEW_LISTED_PIN) ' || \
	  { echo "sram-slew-fails: no pending row names $(SRAM_SLEW_FAULT_MACRO)/$(SRAM_SLEW_LISTED_PIN)"; exit 1; }
	! grep '^sram_slew_address_base ' signoff/pending | grep -qF -e ' $(SRAM_SLEW_FAULT_MACRO)/$(SRAM_SLEW_FAULT_PIN) ' \
	  -e ' $(SRAM_SLEW_FAULT_MACRO)/$(firstword $(subst [, ,$(SRAM_SLEW_FAULT_PIN))) ' || \
	  { echo "sram-slew-fails: a pending row names $(SRAM_SLEW_FAULT_MACRO)/$(SRAM_SLEW_FAULT_PIN)"; exit 1; }
	ln -s $(abspath $(SRAM_SLEW_VIEWS)/$(TOP).v) $(SRAM_SLEW_FAULTY)/views/$(TOP).v
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    ln -s $(abspath $(SRAM_SLEW_VIEWS))/$(TOP)_$${mode}_$$corner.sdc $(SRAM_SLEW_FAULTY)/views/ || exit 1; \
	  done; \
	  tclsh $(SRAM_SLEW_FAULTS)/load_net.tcl $(SRAM_SLEW_VIEWS)/$(TOP)_$$corner.spef $(SRAM_SLEW_FAULT_MACRO) \
	    '$(SRAM_SLEW_FAULT_PIN)' $(SRAM_SLEW_FAULTY)/one_$$corner.spef || exit 1; \
	  tclsh $(SRAM_SLEW_FAULTS)/load_net.tcl $(SRAM_SLEW_FAULTY)/one_$$corner.spef $(SRAM_SLEW_FAULT_MACRO) \
	    '$(SRAM_SLEW_LISTED_PIN)' $(SRAM_SLEW_FAULTY)/views/$(TOP)_$$corner.spef || exit 1; \
	  rm $(SRAM_SLEW_FAULTY)/one_$$corner.spef; \
	done
	$(call sram_slew_sessions,$(SRAM_SLEW_FAULTY)/views,$(SRAM_SLEW_FAULTY)/tables)
	cp $(SRAM_SLEW_FAULTY)/tables/*.txt $(SRAM_SLEW_FAULTY)/listed/
	! SRAM_SLEW_PENDING=/dev/null $(call sram_slew_verdict,$(SRAM_SLEW_FAULTY)/tables)
	cp $(SRAM_SLEW_DIR)/views/*.txt $(SRAM_SLEW_FAULTY)/clean/
	SRAM_SLEW_PENDING=/dev/null $(call sram_slew_verdict,$(SRAM_SLEW_FAULTY)/clean) || true
	$(call sram_slew_keys,$(SRAM_SLEW_FAULTY)/clean,$(SRAM_SLEW_FAULTY)/clean.keys)
	! grep -F '$(SRAM_SLEW_FAULT_MACRO)/$(SRAM_SLEW_FAULT_PIN)' $(SRAM_SLEW_FAULTY)/clean.keys
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    for pin in '$(SRAM_SLEW_FAULT_PIN)' '$(SRAM_SLEW_LISTED_PIN)'; do \
	      echo "$$mode $$corner address $(SRAM_SLEW_FAULT_MACRO)/$$pin"; \
	    done; \
	  done; \
	done | LC_ALL=C sort -u > $(SRAM_SLEW_FAULTY)/faults.keys
	LC_ALL=C sort -u $(SRAM_SLEW_FAULTY)/clean.keys $(SRAM_SLEW_FAULTY)/faults.keys > $(SRAM_SLEW_FAULTY)/expected.keys
	$(call sram_slew_keys,$(SRAM_SLEW_FAULTY)/tables,$(SRAM_SLEW_FAULTY)/faulty.keys)
	diff $(SRAM_SLEW_FAULTY)/expected.keys $(SRAM_SLEW_FAULTY)/faulty.keys
	@grep "^FAIL" $(SRAM_SLEW_FAULTY)/tables/verdict.log | head -n 20
	$(call sram_slew_verdict,$(SRAM_SLEW_FAULTY)/listed); status=$$?; \
	  $(call sram_slew_keys,$(SRAM_SLEW_FAULTY)/listed,$(SRAM_SLEW_FAULTY)/listed.keys); \
	  if [ $$status -eq 0 ] || ! cmp -s $(SRAM_SLEW_FAULTY)/faults.keys $(SRAM_SLEW_FAULTY)/listed.keys; then \
	    echo "sram-slew-fails: with signoff/pending the verdict exits $$status on the faulty views;" \
	      "missed failures (-) and failures of no loaded input (+):"; \
	    diff $(SRAM_SLEW_FAULTY)/faults.keys $(SRAM_SLEW_FAULTY)/listed.keys | sed -n 's/^< /- /p;s/^> /+ /p'; \
	    exit 1; \
	  fi
	@grep "^FAIL\|^sram_slew" $(SRAM_SLEW_FAULTY)/listed/verdict.log | head -n 20

# The verdict alone, on tables written by tests/cases/sram_slew_verdict/run.tcl with a pending list
# of its own: each case must give the failures and open items that the case lists, no more and no
# fewer, and the exit status that goes with them. It needs no layout.
sram-slew-verdict:
	rm -rf $(BUILD)/sram_slew/verdict
	tclsh tests/cases/sram_slew_verdict/run.tcl scripts/sram_slew.tcl tests/cases/sram_slew_verdict \
	  $(BUILD)/sram_slew/verdict

# A resolved functional file at the slow corner in which host_config_tdata[5] may arrive 0.2 ns
# later must fail on exactly that port's setup.
SDC_FAULTS := tests/cases/sdc_faults
SDC_FAULTY := $(HANDOFF_CHECK)/sdc_faulty
check-sdc-fails:
	rm -rf $(SDC_FAULTY)
	mkdir -p $(SDC_FAULTY)/files
	tclsh $(SDC_FAULTS)/make_faulty_sdc.tcl $(HANDOFF_OUT)/$(TOP)_func_ss_100C_1v60.sdc \
		$(SDC_FAULTY)/files/$(TOP)_func_ss_100C_1v60.sdc
	$(call sdc_sessions,project,$(SDC_FAULTY)/files,$(SDC_FAULTY),func,ss_100C_1v60)
	$(call sdc_sessions,resolved,$(SDC_FAULTY)/files,$(SDC_FAULTY),func,ss_100C_1v60)
	! $(call sdc_verdict,$(SDC_FAULTY),func,ss_100C_1v60)
	sed -n 's/^FAIL \([^ ]* [^ ]* [^ ]* [^ :]*\):.*\[\(sdc_[a-z]*\)\]$$/\1 \2/p' $(SDC_FAULTY)/verdict.log | \
		LC_ALL=C sort -u > $(SDC_FAULTY).keys
	diff $(SDC_FAULTS)/expected_failures.txt $(SDC_FAULTY).keys
	@grep -E "^FAIL" $(SDC_FAULTY)/verdict.log

# Liberty check
# Each model, read as the only cell of a shell, must give every port the setup and hold slack of
# the flat routed netlist on the same parasitics and constraints, at every corner. Each corner and
# side is timed in a session of its own, and a session that fails leaves no table, which fails the
# verdict. LIBERTY_MODELS names another folder of models and abstract for a test.
LIBERTY_MODELS ?= $(HANDOFF_OUT)
LIBERTY_CHECK := $(HANDOFF_CHECK)

# $(1) folder of the models, $(2) output folder
define liberty_sessions
rm -rf $(2)
mkdir -p $(2)
for corner in $(HANDOFF_CORNERS); do \
  for role in flat model; do \
    LIBERTY_ROLE=$$role LIBERTY_CORNER=$$corner LIBERTY_MODELS=$(1) LIBERTY_OUT=$(2) $(HANDOFF_ENV) \
      $(call run_router,scripts/check_liberty.tcl,$(2)/$${corner}_$$role.log) || tail -n 3 $(2)/$${corner}_$$role.log; \
  done; \
done
endef
liberty_verdict = LIBERTY_ROLE=verdict LIBERTY_OUT=$(1) tclsh scripts/check_liberty.tcl > $(1)/verdict.log 2>&1

check-liberty:
	$(call liberty_sessions,$(LIBERTY_MODELS),$(LIBERTY_CHECK)/models)
	$(call liberty_verdict,$(LIBERTY_CHECK)/models) || { grep -E "^(FAIL|check_liberty)" $(LIBERTY_CHECK)/models/verdict.log; exit 1; }
	@cat $(LIBERTY_CHECK)/models/verdict.log

# Damaged models must fail on exactly their faults: a setup arc 0.2 ns late and a port's
# clock-to-output arcs gone at the typical corner, and no fast model. A line that the check cannot
# read is added to the slow corner's model table.
LIBERTY_FAULTS := tests/cases/liberty_faults
check-liberty-fails:
	rm -rf $(LIBERTY_CHECK)/faulty_models
	tclsh $(LIBERTY_FAULTS)/make_faulty_models.tcl $(LIBERTY_MODELS) $(TOP) $(LIBERTY_CHECK)/faulty_models
	$(call liberty_sessions,$(LIBERTY_CHECK)/faulty_models,$(LIBERTY_CHECK)/faulty)
	echo "host_result_tvalid 2.1 ns" >> $(LIBERTY_CHECK)/faulty/ss_100C_1v60_model.txt
	! $(call liberty_verdict,$(LIBERTY_CHECK)/faulty)
	sed -n 's/^FAIL \([^ ]* [^ ]* [^ :]*\):.*\[\(liberty_[a-z]*\)\]$$/\1 \2/p' $(LIBERTY_CHECK)/faulty/verdict.log | \
		LC_ALL=C sort -u > $(LIBERTY_CHECK)/faulty.keys
	diff $(LIBERTY_FAULTS)/expected_failures.txt $(LIBERTY_CHECK)/faulty.keys
	@grep -E "^FAIL" $(LIBERTY_CHECK)/faulty/verdict.log

# Pin and supply tables of the integration notes
# The tables are written again from the routed DEFs and must equal the committed ones, and the
# generator must refuse a narrow DEF whose pins break the comparison.
PIN_TABLE_DEFS := $(FLOW_BUILD)/base/6_eco.def $(FLOW_BUILD)/narrow/6_eco.def
PIN_TABLES := $(PINS_DIR)/tables
.PHONY: pin-tables pin-tables-update pin-tables-fails

pin-tables:
	@mkdir -p $(PIN_TABLES)
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEFS) --pins $(PIN_TABLES)/pin_table.inc --supplies $(PIN_TABLES)/supply_table.inc
	diff $(PIN_TABLES)/pin_table.inc doc/pin_table.inc
	diff $(PIN_TABLES)/supply_table.inc doc/supply_table.inc

pin-tables-update:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEFS) --pins doc/pin_table.inc --supplies doc/supply_table.inc

pin-tables-fails:
	@mkdir -p $(PIN_TABLES)
	rm -f $(PIN_TABLES)/faulty_*
	$(PYTHON) $(PIN_FAULTS)/make_faulty_def.py $(FLOW_BUILD)/narrow/6_eco.def $(PIN_TABLES)/faulty_narrow.def
	! $(PYTHON) scripts/pin_table.py $(FLOW_BUILD)/base/6_eco.def $(PIN_TABLES)/faulty_narrow.def \
		--pins $(PIN_TABLES)/faulty_pins.inc --supplies $(PIN_TABLES)/faulty_supplies.inc > $(PIN_TABLES)/faulty.log 2>&1
	test ! -e $(PIN_TABLES)/faulty_pins.inc
	@grep "^pin_table:" $(PIN_TABLES)/faulty.log

# Proofs of the mutants that no bench run catches
# Each proof holds a unit as written beside a patched copy and runs for up to half an hour. The
# peak search proofs take as assumptions the rules of the bin reads, which the transform and
# environment proofs establish by induction on the units as written. The failing inputs are
# mutants that the ports show or changes that break a rule, and each must end in a
# counterexample.
MUTANT_PROOFS := $(BUILD)/mutants
SWEEP_UNIT := pass_sequencer reconstructor reset_sync clock_gate
PEAK_UNIT := peak_search reset_sync clock_gate
TRANSFORM_UNIT := transform_engine reset_sync clock_gate
ENVIRONMENT_UNIT := pass_sequencer transform_engine peak_search reset_sync clock_gate
TRANSFORM_SIGNALS := $(addprefix transform_engine/,issuing issue_stage issue_beat stage_base \
	written_count read_valid window_sf write_stage write_beat butterfly_total)
ENVIRONMENT_SIGNALS := $(addprefix pass_sequencer/,peak_active transform_active state peak_tail \
	update_finished sweep_active sweep_tail transform_tail read_delayed) \
	$(addprefix transform_engine/,bin_valid written_count butterfly_total issuing) \
	$(addprefix peak_search/,transform_ended beat_valid beat_last popping pop_count first_read \
	reading read_count return_valid return_count right_arrives division_valid quotient_ready \
	fraction_count)
RETURN_VALID := -DEXPOSED=return_valid -DEXPOSED_WIDTH=2
SEQUENCER_MUTANT := -DSEQUENCER_MUTANT -DCONTROL_ONLY
INDUCTION := PROOF_ENGINE="smtbmc yices"
prove_mutant = tests/mutants/prove.sh $(MUTANT_PROOFS)/$(1) $(2) "$(3)" tests/mutants/$(4).patch $(5) "$(6)" "$(7)"
prove_rule = tests/mutants/prove.sh $(MUTANT_PROOFS)/$(1) $(2) "$(3)" "$(4)" "" "" "$(5)"
.PHONY: mutant-proofs mutant-proofs-fails

mutant-proofs:
	tests/mutants/prove.sh $(MUTANT_PROOFS)/classifier_window classifier_window "classifier reset_sync"
	$(call prove_mutant,111,sweep_miter,$(SWEEP_UNIT),111,dechirper,,phase increment)
	$(INDUCTION) PROOF_DEPTH=24 $(call prove_rule,transform_rule,transform_rule,$(TRANSFORM_UNIT),,$(TRANSFORM_SIGNALS))
	$(INDUCTION) PROOF_DEPTH=30 $(call prove_rule,environment,peak_environment,$(ENVIRONMENT_UNIT),,$(ENVIRONMENT_SIGNALS))
	$(call prove_rule,clock_rule,clock_rule,pass_sequencer reset_sync,,pass_sequencer/state pass_sequencer/last_load)
	$(call prove_mutant,110,peak_pair,$(PEAK_UNIT),110,peak_search,-DBIN_DATA_RULE $(RETURN_VALID),transform_ended return_valid)
	$(call prove_mutant,09,peak_pair,$(PEAK_UNIT),09,peak_search,,transform_ended)
	$(INDUCTION) PROOF_DEPTH=30 $(call prove_mutant,109,peak_environment,$(ENVIRONMENT_UNIT),109,pass_sequencer,$(SEQUENCER_MUTANT),$(ENVIRONMENT_SIGNALS))

mutant-proofs-fails:
	tests/mutants/prove.sh $(MUTANT_PROOFS)/classifier_visible classifier_window "classifier reset_sync" \
		tests/mutants/classifier_visible.patch; test $$? -eq 1
	$(call prove_mutant,111_visible,sweep_miter,$(SWEEP_UNIT),111_visible,dechirper,,phase increment); test $$? -eq 1
	$(INDUCTION) PROOF_DEPTH=24 $(call prove_rule,transform_visible,transform_rule,$(TRANSFORM_UNIT),tests/mutants/transform_visible.patch,$(TRANSFORM_SIGNALS)); test $$? -eq 1
	$(INDUCTION) PROOF_DEPTH=30 $(call prove_rule,environment_visible,peak_environment,$(ENVIRONMENT_UNIT),tests/mutants/09_visible.patch,$(ENVIRONMENT_SIGNALS)); test $$? -eq 1
	$(call prove_rule,clock_rule_109,clock_rule,pass_sequencer reset_sync,tests/mutants/109.patch,pass_sequencer/state pass_sequencer/last_load); test $$? -eq 1
	$(call prove_mutant,110_without_rule,peak_pair,$(PEAK_UNIT),110,peak_search,$(RETURN_VALID),transform_ended return_valid); test $$? -eq 1
	$(call prove_mutant,110_visible,peak_pair,$(PEAK_UNIT),110_visible,peak_search,-DBIN_DATA_RULE $(RETURN_VALID),transform_ended return_valid); test $$? -eq 1
	$(call prove_mutant,09_visible,peak_pair,$(PEAK_UNIT),09_visible,peak_search,,transform_ended); test $$? -eq 1
	$(INDUCTION) PROOF_DEPTH=30 $(call prove_mutant,109_visible,peak_environment,$(ENVIRONMENT_UNIT),109_visible,pass_sequencer,$(SEQUENCER_MUTANT),$(ENVIRONMENT_SIGNALS)); test $$? -eq 1

# Release 2.1's RTL against release 1.1's
# Every clock gate of both releases passes its clock, so the registers and macro pins behind a gate
# take their load enables from the RTL, and the two releases must agree at every port and macro
# pin once release 1.1 has release 2.1's three mends too. Each gate that release 1.1 lacks must
# also be open whenever anything behind it can take a new value, which its module's rule proves.
# Release 1.1's RTL is read from the history at commit 5ce4cdd, and the proof fails where the
# checkout lacks it.
RELEASE_EQUIV := $(BUILD)/release_equiv
.PHONY: release-equiv release-equiv-fails
release-equiv:
	PROOF_JOBS=$(TOOL_THREADS) tests/equiv/prove_release.sh $(RELEASE_EQUIV)/release_2.1

# A copy of release 2.1 with port 0's chip select inverted in the 512-word wrapper, the port 1 gate
# of the 256-word wrapper open only in the cycle after each access, and the peak gate closed in
# reset must fail both proofs. The port gate fault leaves every port and macro pin as it is, so
# only the rule of its module sees it. The peak gate is in both releases, so its enable is compared.
RELEASE_FAULTY := $(RELEASE_EQUIV)/faulty
release-equiv-fails:
	rm -rf $(RELEASE_FAULTY)
	mkdir -p $(RELEASE_FAULTY)/rtl
	cp rtl/*.sv $(RELEASE_FAULTY)/rtl/
	sed -i 's/\(\.csb0 *(\)~p0_enable)/\1p0_enable)/' $(RELEASE_FAULTY)/rtl/sram_512x32.sv
	sed -i 's/\(\.enable *(\)p1_enable *|| *\(p1_enable_last)\)/\1\2/' $(RELEASE_FAULTY)/rtl/sram_256x32.sv
	sed -i 's/\(\.enable(peak_clock_enable\) *|| *!rst_n)/\1)/' $(RELEASE_FAULTY)/rtl/collision_resolver.sv
	for name in sram_512x32 sram_256x32 collision_resolver; do \
	  changed=$$(diff rtl/$$name.sv $(RELEASE_FAULTY)/rtl/$$name.sv | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "release-equiv-fails: $$changed lines changed in $$name, expected 1"; exit 1; }; \
	done
	PROOF_JOBS=$(TOOL_THREADS) tests/equiv/prove_release.sh $(RELEASE_FAULTY)/proof $(RELEASE_FAULTY)/rtl \
		> $(RELEASE_FAULTY)/verdict.log; status=$$?; cat $(RELEASE_FAULTY)/verdict.log; test $$status -eq 1
	grep -E "^COUNTEREXAMPLE release equivalence: partitions .*u_macro\.csb0" $(RELEASE_FAULTY)/verdict.log
	grep -E "^COUNTEREXAMPLE release equivalence: partitions .*u_peak_gate\.enable" $(RELEASE_FAULTY)/verdict.log
	! grep -E "^COUNTEREXAMPLE release equivalence: .*u_queue_" $(RELEASE_FAULTY)/verdict.log
	grep -E "^COUNTEREXAMPLE gate rules of sram_256x32: .*u_port1_rule" $(RELEASE_FAULTY)/verdict.log
