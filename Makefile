# Amudarya-TBC build

# Flow threads: the placer and router give the same result only at the same count, and the release
# build (run release_2) ran at 12
NUM_CORES = 12
# Where the machine image keeps the flow, the kit and the Python with the klayout module; a bare
# environment (env -i) gets the same places
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_BUILD = build/flow
SYNTH_BUILD = build/synth
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(SYNTH_BUILD) NUM_CORES=$(NUM_CORES)
ORFS_RESULTS = $(SYNTH_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# Stage settings
export FLOW_DIR = flow
export FLOW_BUILD
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export FLOORPLAN_REPORT = $(FLOW_BUILD)/floorplan.rpt
export SCAN_REPORT = $(FLOW_BUILD)/scan.rpt
export PLACE_REPORT = $(FLOW_BUILD)/place.rpt
export CTS_REPORT = $(FLOW_BUILD)/cts.rpt
export ROUTE_REPORT = $(FLOW_BUILD)/route.rpt

# Clock tree and repair
# A leaf sg13g2_buf_4 drives its 8 flops with a sharp edge, and sg13g2_buf_8 repeaters every 200 um keep
# clk_core's insertion under 3 ns. Trees of sg13g2_buf_16 alone took 37 mW in release 1.0.1 and left
# clock slews of 0.03 ns (plan, "Clock power").
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_SINK_BUF = sg13g2_buf_4
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

# Routing and fill
export GRT_ADJUSTMENT_METAL2 = 0.65
export GRT_ADJUSTMENT_METAL3 = 0.5
export GRT_ADJUSTMENT_UPPER = 0.15
export GRT_ITERATIONS = 15
export GRT_SETUP_LIMIT = -1.0
export ANTENNA_DIODE = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

.PHONY: FORCE

# Content stamps
# A stamp is rewritten only when the hashes of its inputs or its stage's settings change, so a stage
# reruns on new content and never on a new date alone.
# Paths are written relative to the project's root, so that a build copied into another clone keeps
# its stamps.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.sums
	@sed 's|  $(CURDIR)/|  |' $@.sums > $@.new
	@rm $@.sums
	@echo "settings: $(STAMP_SETTINGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Synthesis
.PHONY: synth
synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/synth.stamp: $(VERILOG_FILES) flow/config.mk flow/synth_report.tcl constraints/func.sdc FORCE
	$(content_stamp)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/synth.stamp
	rm -rf $(ORFS_RESULTS) $(SYNTH_BUILD)/logs $(SYNTH_BUILD)/reports $(SYNTH_BUILD)/objects
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@.new
	SYNTH_DB=$@.new SYNTH_REPORT=$(FLOW_BUILD)/synth_cells.rpt \
	  $(OPENROAD) flow/synth_report.tcl -log $(FLOW_BUILD)/synth_report.log
	mv $@.new $@

# Project stages
# Each stage reads the previous database and writes its own, with its log beside it.
STAGE_COMMON = flow/common.tcl flow/config.mk

define run_stage
	STAGE_INPUT=$(1) STAGE_OUTPUT=$@.new $(OPENROAD) flow/$(2).tcl -log $(FLOW_BUILD)/$(2).log
	mv $@.new $@
endef

.PHONY: floorplan scan pdn place
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/5_place.png

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl flow/pad_order.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call run_stage,$(FLOW_BUILD)/1_synth.odb,floorplan)

# Scan flops go in before the grid, because scan_replace crashes once the grid is built.
$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/2_floorplan.odb flow/scan.tcl flow/scan_chains.tcl $(FUNC_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call run_stage,$(FLOW_BUILD)/2_floorplan.odb,scan)

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/3_scan.odb flow/pdn.tcl flow/stage_checks.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call run_stage,$(FLOW_BUILD)/3_scan.odb,pdn)

# Placement runs in two sessions, global placement first and then chain reordering, repair and legalization.
$(FLOW_BUILD)/global_place.stamp: $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl $(FUNC_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_BUILD)/global_place.stamp
	$(call run_stage,$(FLOW_BUILD)/4_pdn.odb,global_place)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/5_1_global_place.odb flow/place.tcl flow/scan_chains.tcl flow/stage_checks.tcl $(FUNC_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/place.stamp
	$(call run_stage,$(FLOW_BUILD)/5_1_global_place.odb,place)

# Clock trees, routing and fill
.PHONY: cts route final
cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/7_route.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds

# The tree stage repairs timing in the functional mode and then, in a session of its own, in shift.
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/5_place.odb flow/cts.tcl flow/shift_repair.tcl flow/clock_balance.tcl \
    scripts/clock_sinks.tcl flow/stage_checks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/cts.stamp: STAMP_SETTINGS = $(CTS_CLUSTER_SIZE) $(CTS_BUF_DISTANCE) $(CTS_BUF_LIST) \
  $(CTS_ROOT_BUF) $(CTS_SINK_BUF) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/cts.stamp
	STAGE_INPUT=$(FLOW_BUILD)/5_place.odb STAGE_OUTPUT=$@.func $(OPENROAD) flow/cts.tcl -log $(FLOW_BUILD)/cts.log
	STAGE_INPUT=$@.func STAGE_OUTPUT=$@.new $(OPENROAD) flow/shift_repair.tcl -log $(FLOW_BUILD)/shift_repair.log
	rm $@.func
	mv $@.new $@

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/6_cts.odb flow/route.tcl flow/stage_checks.tcl $(FUNC_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/route.stamp
	$(call run_stage,$(FLOW_BUILD)/6_cts.odb,route)

# Timing ECO on the routed database
# Each step reads the routed chip at one corner in one mode, extracted as the sign-off run extracts it,
# adds its cells and drops the routes of the nets it changed. The routing step then routes those nets
# again and extracts the result.
ECO_INPUTS = flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/clock_balance.tcl scripts/clock_sinks.tcl \
             flow/stage_checks.tcl
EXTRACT = RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(OPENROAD) flow/extract.tcl
ECO_RUN = ECO_SKEW_WINDOW=0.45 ECO_SRAM_ADVANCE=0.06 $(OPENROAD) flow/eco.tcl
# One hold step, as both ECO stages run it: extract database $(1), time it at the fast corner in the mode
# of SDC $(5), add its delay cells under the name $(4) and write database $(2); $(3) names its files.
define eco_hold_step
STAGE_INPUT=$(1) EXTRACT_SPEF=$(FLOW_BUILD)/$(3).spef $(EXTRACT) -log $(FLOW_BUILD)/$(3)_extract.log
STAGE_INPUT=$(1) ECO_SPEF_INPUT=$(FLOW_BUILD)/$(3).spef STAGE_OUTPUT=$(2) ECO_STEP=hold ECO_NAME=$(4) \
  ECO_SDC=$(5) ECO_LIB_FILES="$(FAST_LIB_FILES)" ECO_REPORT=$(FLOW_BUILD)/$(3).rpt \
  $(ECO_RUN) -log $(FLOW_BUILD)/$(3).log
endef
.PHONY: eco
eco: $(FLOW_BUILD)/8_eco.odb

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/7_route.odb $(ECO_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/eco.stamp
	STAGE_INPUT=$(FLOW_BUILD)/7_route.odb EXTRACT_SPEF=$(FLOW_BUILD)/eco_tree.spef $(EXTRACT) -log $(FLOW_BUILD)/eco_tree_extract.log
	STAGE_INPUT=$(FLOW_BUILD)/7_route.odb ECO_SPEF_INPUT=$(FLOW_BUILD)/eco_tree.spef STAGE_OUTPUT=$(FLOW_BUILD)/8_1_eco_tree.odb ECO_STEP=tree ECO_NAME=tree \
	  ECO_SDC=$(FUNC_SDC) ECO_LIB_FILES="$(SLOW_LIB_FILES)" ECO_REPORT=$(FLOW_BUILD)/eco_tree.rpt \
	  $(ECO_RUN) -log $(FLOW_BUILD)/eco_tree.log
	$(call eco_hold_step,$(FLOW_BUILD)/8_1_eco_tree.odb,$(FLOW_BUILD)/8_2_eco_func.odb,eco_func,func,$(FUNC_SDC))
	$(call eco_hold_step,$(FLOW_BUILD)/8_2_eco_func.odb,$(FLOW_BUILD)/8_3_eco_shift.odb,eco_shift,shift,$(SHIFT_SDC))
	STAGE_INPUT=$(FLOW_BUILD)/8_3_eco_shift.odb STAGE_OUTPUT=$@.new ECO_SPEF=$(FLOW_BUILD)/8_eco.spef \
	  ECO_ROUTE_NAME=eco ECO_ROUTE_REPORT=$(FLOW_BUILD)/eco_route.rpt $(OPENROAD) flow/eco_route.tcl -log $(FLOW_BUILD)/eco_route.log
	mv $@.new $@

# Hold ECO on the routed ECO database
# The ECO stage's hold steps time the nets of its tree step on placement estimates, because those are
# routed only at its end. In the first release run the routed clock of one ADC capture register, behind
# three new cells, came out later than estimated, and its shift-mode input hold missed by 0.036 ns at
# the fast corner. The same two hold steps therefore run again on the routed and extracted ECO
# database, and the ECO routing step routes the few nets they change, with its router and antenna
# reports under the stage's own name.
.PHONY: late
late: $(FLOW_BUILD)/9_late.odb

$(FLOW_BUILD)/late.stamp: $(FLOW_BUILD)/8_eco.odb $(ECO_INPUTS) $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/9_late.odb: $(FLOW_BUILD)/late.stamp
	$(call eco_hold_step,$(FLOW_BUILD)/8_eco.odb,$(FLOW_BUILD)/9_1_late_func.odb,late_func,late_func,$(FUNC_SDC))
	$(call eco_hold_step,$(FLOW_BUILD)/9_1_late_func.odb,$(FLOW_BUILD)/9_2_late_shift.odb,late_shift,late_shift,$(SHIFT_SDC))
	STAGE_INPUT=$(FLOW_BUILD)/9_2_late_shift.odb STAGE_OUTPUT=$@.new ECO_SPEF=$(FLOW_BUILD)/9_late.spef \
	  ECO_ROUTE_NAME=late ECO_ROUTE_REPORT=$(FLOW_BUILD)/late_route.rpt $(OPENROAD) flow/eco_route.tcl -log $(FLOW_BUILD)/late_route.log
	mv $@.new $@

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/9_late.odb flow/final.tcl flow/stage_checks.tcl $(STAGE_COMMON) FORCE
	$(content_stamp)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.stamp
	FINAL_DEF=$(FLOW_BUILD)/6_final.def $(call run_stage,$(FLOW_BUILD)/9_late.odb,final)

# Stream the final layout with the seal ring and metal fill
# The PDK's fill script works only inside a seal ring. Its Activ and poly fill runs for over half an
# hour on a die of this size, so it fills only the metals. The project's own script adds Activ, GatPoly
# and Metal1 fill outside the placed cells, and replaces the kit's Metal2 to Metal5 squares outside the
# SRAMs and pads with fill fitted between the routed wires, which the kit's squares leave too sparse.
KLAYOUT_PDK = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KLAYOUT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
FINAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
FINAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
DIE_SIZE = $(shell awk '/^die/{print $$(NF-3), $$(NF-1)}' $(FLOORPLAN_REPORT))
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOORPLAN_REPORT) flow/fill.py
	@echo "final: technology file"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(FINAL_LEFS) --reference-dir $(abspath $(FLOW_BUILD))
	@echo "final: seal ring for a die of $(DIE_SIZE) um"
	@# The seal ring cell lays its width along y, so the die height goes in as the width.
	$(KLAYOUT_PDK) -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) \
	  -rd output=$(abspath $(FLOW_BUILD))/sealring.gds > $(FLOW_BUILD)/sealring.log 2>&1
	@echo "final: merge cells and seal ring"
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(abspath $(FLOW_BUILD))/6_final.def \
	  -rd in_files="$(FINAL_GDS)" -rd seal_file=$(abspath $(FLOW_BUILD))/sealring.gds \
	  -rd out_file=$(abspath $(FLOW_BUILD))/6_final_merged.gds -rd tech_file=$(abspath $(FLOW_BUILD))/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/merge.log 2>&1
	@echo "final: metal fill"
	$(KLAYOUT_PDK) -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(abspath $(FLOW_BUILD))/6_final_metal.gds -rd no_activ \
	  $(abspath $(FLOW_BUILD))/6_final_merged.gds > $(FLOW_BUILD)/fill.log 2>&1
	@echo "final: Activ, GatPoly and metal fill"
	$(KLAYOUT_PDK) -r flow/fill.py -rd input=$(abspath $(FLOW_BUILD))/6_final_metal.gds \
	  -rd output=$(abspath $(FLOW_BUILD))/6_final_filled.gds > $(FLOW_BUILD)/fill_activ.log 2>&1
	mv $(FLOW_BUILD)/6_final_filled.gds $@

# Judge the clock tree at the slow corner
.PHONY: check-tree check-tree-faults
# make signoff judges the final database on the routed parasitics.
TREE_CHECKS = insertion skew hold_area
TREE_DB = $(FLOW_BUILD)/6_cts.odb
TREE_ENV =
check-tree: $(TREE_DB)
	@failed=0; for check in $(TREE_CHECKS); do \
	  CHECK_DB=$< $(TREE_ENV) $(OPENROAD) scripts/check_$$check.tcl > $(FLOW_BUILD)/check_$$check.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL)|check (passed|FAILED)" $(FLOW_BUILD)/check_$$check.log; \
	done; test $$failed -eq 0

# Estimate power on the workload activity of a sign-off run
# A stage database is judged before routing with placement estimates, or with POWER_SPEF after it.
POWER_DB = $(FLOW_BUILD)/6_cts.odb
POWER_SPEF =
POWER_ACTIVITY = build/signoff/amudarya/activity/activity.tcl
POWER_OUT = build/power
POWER_NAME = $(basename $(notdir $(POWER_DB)))
.PHONY: power-estimate
power-estimate:
	@mkdir -p $(POWER_OUT)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_TABLE=$(POWER_OUT)/$(POWER_NAME).tsv \
	  $(OPENROAD) flow/power_estimate.tcl > $(POWER_OUT)/$(POWER_NAME).log 2>&1 \
	  || { tail -n 20 $(POWER_OUT)/$(POWER_NAME).log; exit 1; }
	@grep "^power estimate" $(POWER_OUT)/$(POWER_NAME).log

# Measure where the power goes on a signed-off build
# Register banks' load rates come from the bench run workload with a probe bound into the RTL, and
# units and tree levels from the sign-off run's power of each instance.
POWER_BUILD = build
.PHONY: power-measure
power-measure:
	python3 scripts/bank_activity.py --netlist $(POWER_BUILD)/flow/1_synth.v \
	  --power $(POWER_BUILD)/signoff/amudarya/power/instances.tsv --work $(POWER_OUT)/banks
	python3 scripts/power_by_unit.py --build $(POWER_BUILD) --out $(POWER_OUT)/units
	TREE_BUILD=$(POWER_BUILD) TREE_OUT=$(POWER_OUT)/units $(OPENROAD) scripts/clock_tree_levels.tcl \
	  > $(POWER_OUT)/units/clock_tree_levels.log 2>&1 || { tail -n 20 $(POWER_OUT)/units/clock_tree_levels.log; exit 1; }
	@tail -n 5 $(POWER_OUT)/units/clock_tree_levels.log

# Judge DC electromigration on the supply grid
# The currents come from the sign-off run's drop analysis, one file a supply net.
EM_IR_DIR = build/signoff/amudarya/ir
EM_RUN = EM_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef openroad -python -exit -no_splash scripts/check_em.py
.PHONY: check-em check-em-fault
check-em:
	@EM_DB=$(FLOW_BUILD)/6_final.odb EM_IR_DIR=$(EM_IR_DIR) $(EM_RUN) 2>&1 | grep -v -E "^\[WARNING ORD-0039\]|^OpenROAD|^Features|license" \
	  | tee $(FLOW_BUILD)/check_em.log; grep -q "^electromigration check passed" $(FLOW_BUILD)/check_em.log

# Show that the electromigration check fails on a bad input
# A copy of the VDD currents carries 100 times the largest current of the file.
check-em-fault:
	@mkdir -p $(FAULTS)/em
	@awk -F, 'NR == 1 {print; next} {current = $$7 < 0 ? -$$7 : $$7; if (current > top) {top = current; line = NR}} \
	  {rows[NR] = $$0} END {for (row = 2; row <= NR; row++) {if (row == line) {split(rows[row], field, ","); \
	  field[7] = field[7] * 100; print field[1] "," field[2] "," field[3] "," field[4] "," field[5] "," field[6] "," field[7]} \
	  else print rows[row]}}' $(EM_IR_DIR)/VDD.current.csv > $(FAULTS)/em/VDD.current.csv
	@if EM_NETS=VDD EM_DB=$(FLOW_BUILD)/6_final.odb EM_IR_DIR=$(FAULTS)/em $(EM_RUN) > $(FAULTS)/em/check.log 2>&1; then \
	  echo "FAIL check_em passed a current 100 times too high"; exit 1; \
	else echo "pass check_em fails on a current 100 times too high: $$(grep -m1 '^FAIL' $(FAULTS)/em/check.log)"; fi

# Strict antenna check of the GDS that sign-off reads
# The kit's antenna deck with a diffusion counted only from the layer that joins it
# (scripts/check_antenna.py), for the nets into the pads, which the LEF-based check does not judge.
ANTENNA_OUT = build/antenna
ANTENNA_RUN = python3 scripts/check_antenna.py --threads $(NUM_CORES)
.PHONY: check-antenna check-antenna-fault check-antenna-report
check-antenna:
	@$(ANTENNA_RUN) --gds $(FLOW_BUILD)/6_final.gds --top $(DESIGN_NAME) --out $(ANTENNA_OUT)/chip

# Show that the strict antenna check fails on a bad net and passes a good one
# Both layouts come from tests/cases/antenna_cases.py: a gate on a long Metal2 wire whose diffusion a
# Metal3 bridge joins, and the same with a diffusion joined on Metal1 beside the gate.
check-antenna-fault:
	@$(PYTHON_EXE) tests/cases/antenna_cases.py $(ANTENNA_OUT)/cases
	@if $(ANTENNA_RUN) --gds $(ANTENNA_OUT)/cases/antenna_bad.gds --top antenna_case --out $(ANTENNA_OUT)/bad \
	  > $(ANTENNA_OUT)/bad.log 2>&1; then echo "FAIL check_antenna passed a net joined to its diffusion on Metal3"; exit 1; \
	elif grep -q "^FAIL  .* antenna markers" $(ANTENNA_OUT)/bad.log; then \
	  echo "pass check_antenna fails on a net joined to its diffusion on Metal3: $$(grep -m1 '^FAIL' $(ANTENNA_OUT)/bad.log)"; \
	else echo "FAIL check_antenna failed the bad net for another reason, see $(ANTENNA_OUT)/bad.log"; exit 1; fi
	@$(ANTENNA_RUN) --gds $(ANTENNA_OUT)/cases/antenna_good.gds --top antenna_case --out $(ANTENNA_OUT)/good \
	  > $(ANTENNA_OUT)/good.log 2>&1 || { cat $(ANTENNA_OUT)/good.log; echo "FAIL check_antenna failed a net with a diode on Metal1"; exit 1; }
	@echo "pass check_antenna passes a net with its diffusion joined on Metal1"

# DRC of the supply pad joins with both of the kit's decks
# Only the kit's second deck (sg13g2_maximal.drc) holds the slit rules (Slt.c). The sign-off command
# leaves it out with --release on a chip of this size and holds the pad cells as black boxes.
# scripts/strap_windows.tcl writes a window around each core supply pad's straps from the final
# database, and scripts/check_strap_drc.py runs both decks on each window clipped out of the GDS that
# sign-off reads, with the cells' own layout.
STRAP_DRC_OUT = build/strap_drc
STRAP_DRC_RUN = $(PYTHON_EXE) scripts/check_strap_drc.py --threads $(NUM_CORES)
.PHONY: check-strap-drc check-strap-drc-fault
check-strap-drc:
	@mkdir -p $(STRAP_DRC_OUT)
	@CHECK_DB=$(FLOW_BUILD)/6_final.odb WINDOW_FILE=$(STRAP_DRC_OUT)/windows.csv $(OPENROAD) scripts/strap_windows.tcl \
	  > $(STRAP_DRC_OUT)/windows.log 2>&1 || { tail -n 20 $(STRAP_DRC_OUT)/windows.log; echo "FAIL strap windows not written"; exit 1; }
	@$(STRAP_DRC_RUN) --gds $(FLOW_BUILD)/6_final.gds --top $(DESIGN_NAME) --windows $(STRAP_DRC_OUT)/windows.csv \
	  --out $(STRAP_DRC_OUT)/chip

# Show that the strap DRC check fails on a strap 40 um wide and passes the same span split in two
# Both layouts come from tests/cases/strap_cases.py.
check-strap-drc-fault:
	@$(PYTHON_EXE) tests/cases/strap_cases.py $(STRAP_DRC_OUT)/cases
	@if $(STRAP_DRC_RUN) --gds $(STRAP_DRC_OUT)/cases/strap_bad.gds --top strap_case --windows $(STRAP_DRC_OUT)/cases/windows.csv \
	  --out $(STRAP_DRC_OUT)/bad > $(STRAP_DRC_OUT)/bad.log 2>&1; then echo "FAIL check_strap_drc passed a strap 40 um wide"; exit 1; \
	elif grep -q "Slt.c.TM2: 1 inside" $(STRAP_DRC_OUT)/bad.log; then \
	  echo "pass check_strap_drc fails on a strap 40 um wide: $$(grep -m1 'Slt.c.TM2' $(STRAP_DRC_OUT)/bad.log | sed 's/^ *//')"; \
	else cat $(STRAP_DRC_OUT)/bad.log; echo "FAIL check_strap_drc failed the wide strap for another reason"; exit 1; fi
	@$(STRAP_DRC_RUN) --gds $(STRAP_DRC_OUT)/cases/strap_good.gds --top strap_case --windows $(STRAP_DRC_OUT)/cases/windows.csv \
	  --out $(STRAP_DRC_OUT)/good > $(STRAP_DRC_OUT)/good.log 2>&1 || { cat $(STRAP_DRC_OUT)/good.log; \
	  echo "FAIL check_strap_drc failed two straps 18 um wide"; exit 1; }
	@echo "pass check_strap_drc passes two straps 18 um wide, with the cut wire's marker at the edge: $$(grep -m1 '^pass' $(STRAP_DRC_OUT)/good.log)"

# Reader of the routed stages' antenna margin, on a written report and two bad ones
check-antenna-report:
	@ANTENNA_REPORT_OUT=$(ANTENNA_OUT)/report tclsh tests/antenna_report.tcl

# Show that each tree check fails on a bad input
# The placed database has no tree, and the hold check gets a copy of the tree database with
# unconnected delay cells named as hold buffers.
check-tree-faults: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/6_cts.odb
	@mkdir -p $(FAULTS)
	@FAULT_INPUT=$(FLOW_BUILD)/6_cts.odb FAULT_OUTPUT=$(FAULTS)/hold_heavy.odb \
	  $(OPENROAD) scripts/tree_faults.tcl > $(FAULTS)/hold_heavy.make.log 2>&1 || { echo "FAIL could not make hold_heavy"; exit 1; }
	@for case in "insertion:$(FLOW_BUILD)/5_place.odb" "skew:$(FLOW_BUILD)/5_place.odb" "hold_area:$(FAULTS)/hold_heavy.odb"; do \
	  check=$${case%%:*}; database=$${case#*:}; \
	  if CHECK_DB=$$database $(OPENROAD) scripts/check_$$check.tcl > $(FAULTS)/tree_$$check.log 2>&1; then \
	    echo "FAIL check_$$check passed $$database"; exit 1; \
	  else echo "pass check_$$check fails on $$(basename $$database): $$(grep -m1 '^FAIL' $(FAULTS)/tree_$$check.log)"; fi; \
	done

# Draw the placed layout headless
# The GUI renders offscreen, and 480 pixels keep the picture under 300 kB.
$(FLOW_BUILD)/image.stamp: $(FLOW_BUILD)/5_place.odb flow/image.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/5_place.png: $(FLOW_BUILD)/image.stamp
	QT_QPA_PLATFORM=offscreen IMAGE_INPUT=$(FLOW_BUILD)/5_place.odb IMAGE_OUTPUT=$(abspath $@) IMAGE_WIDTH=480 \
	  openroad -no_splash -gui -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 300000 || { echo "picture $@ missing or over 300 kB"; exit 1; }

# Draw the ECO database for the README
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/9_late.odb
	QT_QPA_PLATFORM=offscreen IMAGE_INPUT=$< IMAGE_OUTPUT=$(abspath doc/layout.png) IMAGE_WIDTH=480 \
	  openroad -no_splash -gui -exit flow/image.tcl > $(FLOW_BUILD)/image_final.log 2>&1
	@test -s doc/layout.png && test $$(stat -c %s doc/layout.png) -lt 300000 || { echo "picture missing or over 300 kB"; exit 1; }

# Checks
.PHONY: ci-flow check-sdc check-endpoints check-floorplan check-logs check-faults runtimes early
ci-flow: place check-sdc check-floorplan check-logs runtimes

# Judge the placed constraints with the sign-off tool
early: $(FLOW_BUILD)/5_place.odb
	signoff run signoff/amudarya.toml --early $<

# Check both modes on the placed database
# An endpoint that one mode leaves untimed fails only when the other leaves it untimed too.
PLACED_DB = $(FLOW_BUILD)/5_place.odb
CHECK_DIR = $(FLOW_BUILD)
check-sdc: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_INPUT=$< CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) ENDPOINTS_OUTPUT=$(CHECK_DIR)/untimed_func.txt \
	  $(OPENROAD) flow/check_sdc.tcl -log $(CHECK_DIR)/check_func.log
	CHECK_INPUT=$< CHECK_MODE=shift CHECK_SDC=$(SHIFT_SDC) ENDPOINTS_OUTPUT=$(CHECK_DIR)/untimed_shift.txt \
	  $(OPENROAD) flow/check_sdc.tcl -log $(CHECK_DIR)/check_shift.log
	@$(MAKE) --no-print-directory check-endpoints CHECK_DIR=$(CHECK_DIR)

check-endpoints:
	@sort $(CHECK_DIR)/untimed_func.txt | sed '/^$$/d' > $(CHECK_DIR)/untimed_func.sorted
	@sort $(CHECK_DIR)/untimed_shift.txt | sed '/^$$/d' > $(CHECK_DIR)/untimed_shift.sorted
	@comm -12 $(CHECK_DIR)/untimed_func.sorted $(CHECK_DIR)/untimed_shift.sorted > $(CHECK_DIR)/untimed.txt
	@if [ -s $(CHECK_DIR)/untimed.txt ]; then \
	  echo "FAIL $$(wc -l < $(CHECK_DIR)/untimed.txt) endpoints untimed in every mode, see $(CHECK_DIR)/untimed.txt"; exit 1; \
	else echo "pass every endpoint timed in some mode"; fi

check-floorplan: $(FLOW_BUILD)/5_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl -log $(FLOW_BUILD)/check_floorplan.log

# Fail on constraints that match nothing
# OpenSTA only warns when an SDC names something that does not exist.
STAGE_LOGS = floorplan scan pdn global_place place check_func check_shift
check-logs: check-sdc
	@for log in $(STAGE_LOGS); do test -s $(FLOW_BUILD)/$$log.log || { echo "FAIL $$log.log missing"; exit 1; }; done
	@if grep -H -E '\[WARNING STA-[0-9]+\].*not found' $(addprefix $(FLOW_BUILD)/,$(addsuffix .log,$(STAGE_LOGS))); then \
	  echo "FAIL constraints name objects that do not exist"; exit 1; \
	else echo "pass no constraint matches nothing"; fi

runtimes:
	@grep -h "^runtime" $(addprefix $(FLOW_BUILD)/,$(addsuffix .log,floorplan scan pdn global_place place))

# Show that the checks catch a broken layout and broken constraints
FAULTS = $(FLOW_BUILD)/faults
check-faults: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/4_pdn.odb
	@mkdir -p $(FAULTS)
	@for case in "turned_macro:LS0 pins" "moved_macro:LS1 legal" "swapped_pads:west pads" "short_chain:scan chain 0" "grown_die:outline"; do \
	  fault=$${case%%:*}; item=$${case#*:}; \
	  FAULT=$$fault FAULT_INPUT=$< FAULT_OUTPUT=$(FAULTS)/$$fault.odb \
	    $(OPENROAD) flow/faults.tcl > $(FAULTS)/$$fault.make.log 2>&1 || { echo "FAIL could not make $$fault"; exit 1; }; \
	  CHECK_DB=$(FAULTS)/$$fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FAULTS)/$$fault.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^FAIL  $$item" $(FAULTS)/$$fault.log; then \
	    echo "pass check_floorplan fails on $$fault: $$(grep -m1 "^FAIL  $$item" $(FAULTS)/$$fault.log)"; \
	  else echo "FAIL check_floorplan missed $$fault (no failing '$$item' item)"; exit 1; fi; \
	done
	@for case in "lost_sram_vias:4_pdn:0:FAIL power grid" "open_supply_pin:4_pdn:0:FAIL open supply pin" \
	    "unfed_rail:4_pdn:0:FAIL rail feeds" \
	    "stacked_cells:5_place:1:FAIL check_placement"; do \
	  fault=$${case%%:*}; rest=$${case#*:}; stage=$${rest%%:*}; rest=$${rest#*:}; placed=$${rest%%:*}; item=$${rest#*:}; \
	  options=$$([ $$placed = 1 ] || echo -floorplanning); \
	  FAULT=$$fault FAULT_INPUT=$(FLOW_BUILD)/$$stage.odb FAULT_OUTPUT=$(FAULTS)/$$fault.odb \
	    $(OPENROAD) flow/faults.tcl > $(FAULTS)/$$fault.make.log 2>&1 || { echo "FAIL could not make $$fault"; exit 1; }; \
	  CHECK_INPUT=$(FAULTS)/$$fault.odb CHECK_PLACEMENT=$$placed CHECK_GRID_OPTIONS=$$options \
	    $(OPENROAD) flow/check_stage.tcl > $(FAULTS)/$$fault.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "^$$item" $(FAULTS)/$$fault.log; then \
	    echo "pass stage checks fail on $$fault: $$(grep -m1 "^$$item" $(FAULTS)/$$fault.log)"; \
	  else echo "FAIL stage checks missed $$fault"; exit 1; fi; \
	done
	@sed 's/get_ports clk_adc\]/get_ports clk_adcx]/' $(FUNC_SDC) > $(FAULTS)/misnamed.sdc
	@sed '/$$adc_inputs$$/d' $(FUNC_SDC) > $(FAULTS)/no_adc_delay.sdc
	@mkdir -p $(FAULTS)/endpoints
	@printf 'u_core.u_ring.segment[0]$$_DFFE_PN0P_/D\nu_core.u_out.out_valid$$_DFF_PN0_/D\n' > $(FAULTS)/endpoints/untimed_func.txt
	@printf 'u_core.u_ring.segment[0]$$_DFFE_PN0P_/D\n' > $(FAULTS)/endpoints/untimed_shift.txt
	@if $(MAKE) --no-print-directory check-endpoints CHECK_DIR=$(FAULTS)/endpoints > $(FAULTS)/endpoints.log 2>&1; then \
	  echo "FAIL endpoint check passed an endpoint that both modes leave untimed"; exit 1; \
	else echo "pass endpoint check fails on one endpoint untimed in both modes: $$(grep -m1 '^FAIL' $(FAULTS)/endpoints.log)"; fi
	@for fault in misnamed no_adc_delay; do \
	  if CHECK_INPUT=$< CHECK_MODE=func CHECK_SDC=$(FAULTS)/$$fault.sdc ENDPOINTS_OUTPUT=$(FAULTS)/$$fault.txt \
	      $(OPENROAD) flow/check_sdc.tcl > $(FAULTS)/$$fault.log 2>&1 && \
	      ! grep -q -E '\[WARNING STA-[0-9]+\].*not found' $(FAULTS)/$$fault.log; then \
	    echo "FAIL constraint checks passed $$fault.sdc"; exit 1; \
	  else echo "pass constraint checks fail on $$fault.sdc: $$(grep -m1 -E '^FAIL|not found' $(FAULTS)/$$fault.log)"; fi; \
	done

include verify.mk
include tests/reset/reset.mk
include tests/scan/scan.mk
include flow/handoff.mk
include flow/docs.mk
