# Amudarya-TBC hand-off views

HANDOFF_DIR = build/handoff
HANDOFF_DB = $(FLOW_BUILD)/6_final.odb
HANDOFF_GDS = $(FLOW_BUILD)/6_final.gds
HANDOFF_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -exit -no_init -threads 4
HANDOFF_MODES = func shift
export HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Views
HANDOFF_NAME = $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_SPEF = $(HANDOFF_NAME)_nominal.spef
HANDOFF_VIEWS = $(HANDOFF_NAME).gds $(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v $(HANDOFF_SPEF) \
                $(HANDOFF_MODES:%=$(HANDOFF_NAME)_%.sdc) $(HANDOFF_NAME).lef $(HANDOFF_CORNERS:%=$(HANDOFF_NAME)_%.lib)

# Liberty views at each corner
# The pad views come from the kit, as in the sign-off configuration, and the cell and SRAM views from config.mk.
HANDOFF_KIT_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
handoff_kit_io = $(patsubst $(PLATFORM_DIR)/lib/sg13g2_io_%,$(HANDOFF_KIT_IO)/sg13g2_io_%,$(1))
export HANDOFF_LIBS_slow_1p08V_125C = $(call handoff_kit_io,$(SLOW_LIB_FILES))
export HANDOFF_LIBS_typ_1p20V_25C = $(call handoff_kit_io,$(TYP_LIB_FILES))
export HANDOFF_LIBS_fast_1p32V_m40C = $(call handoff_kit_io,$(FAST_LIB_FILES))
HANDOFF_ALL_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)))

# Fail on a missing or empty input
define handoff_inputs
	@for input in $(1); do test -s $$input || { echo "FAIL handoff: input $$input missing or empty"; exit 1; }; done
endef

# Run a hand-off script into its log, print its own lines, and show the log's end when it fails
HANDOFF_TOOL_LINES = ^\[|^OpenROAD|^Features|^This program|^Components|^$$
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(2)"
	@$(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; \
	  echo "FAIL handoff: $(2), see $(HANDOFF_LOGS)/$(2).log"; exit 1; }
	@grep -v -E '$(HANDOFF_TOOL_LINES)' $(HANDOFF_LOGS)/$(2).log | sed 's/^/  /' || true
endef

# Report each written view, and fail on a missing or empty one
define handoff_written
	@for view in $(1); do \
	  test -s $$view || { echo "FAIL handoff: $$view missing or empty"; exit 1; }; \
	  echo "handoff: wrote $$view ($$(stat -c %s $$view) bytes)"; \
	done
endef

.PHONY: handoff check-handoff check-handoff-fault

# Layout
# Copy the stream that sign-off reads, with its seal ring and fill.
$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	$(call handoff_inputs,$<)
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@.new && cmp -s $< $@.new && mv $@.new $@
	$(call handoff_written,$@)

# Netlists with and without supplies
$(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	$(call handoff_inputs,$<)
	$(call handoff_run,HANDOFF_DB=$< HANDOFF_NETLIST=$(HANDOFF_NAME).v HANDOFF_PG_NETLIST=$(HANDOFF_NAME)_pg.v \
	  $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl,netlist)
	$(call handoff_written,$(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v)

# Parasitics at each corner of the rules file
$(HANDOFF_SPEF): $(HANDOFF_DB) $(HANDOFF_RULES) flow/handoff_spef.tcl
	$(call handoff_inputs,$(HANDOFF_DB) $(HANDOFF_RULES))
	$(call handoff_run,HANDOFF_DB=$< HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_spef.tcl,spef)
	$(call handoff_written,$@)

# Constraints of each mode, written from the final layout and then read back
# The read-back must give the same clocks and the same slack at every corner.
$(HANDOFF_NAME)_%.sdc: constraints/%.sdc $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff_sdc.tcl
	$(call handoff_inputs,$< $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_ALL_LIBS))
	$(call handoff_run,HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC_INPUT=$< \
	  HANDOFF_SDC_OUTPUT=$@.new HANDOFF_SUMMARY=$(HANDOFF_LOGS)/sdc_$*.summary \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl,sdc_$*)
	$(call handoff_run,HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC_INPUT=$@.new \
	  HANDOFF_SUMMARY=$(HANDOFF_LOGS)/sdc_$*_readback.summary $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl,sdc_$*_readback)
	@diff $(HANDOFF_LOGS)/sdc_$*.summary $(HANDOFF_LOGS)/sdc_$*_readback.summary \
	  || { echo "FAIL handoff: $@ reads back with other clocks or slacks"; exit 1; }
	@echo "handoff: $* constraints read back with the same clocks and slacks"
	@mv $@.new $@
	$(call handoff_written,$@)

# Abstract
$(HANDOFF_NAME).lef: $(HANDOFF_DB) flow/handoff_lef.tcl flow/common.tcl
	$(call handoff_inputs,$<)
	$(call handoff_run,HANDOFF_DB=$< HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff_lef.tcl,lef)
	$(call handoff_written,$@)

# Timing models of the functional mode
$(HANDOFF_NAME)_%.lib: $(HANDOFF_DB) $(HANDOFF_SPEF) $(FUNC_SDC) flow/handoff_lib.tcl
	$(call handoff_inputs,$(HANDOFF_DB) $(HANDOFF_SPEF) $(FUNC_SDC) $(HANDOFF_LIBS_$*))
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "FAIL handoff: no Liberty views for corner $*"; exit 1; }
	$(call handoff_run,HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC_INPUT=$(FUNC_SDC) \
	  HANDOFF_LIB=$@ $(HANDOFF_OPENROAD) flow/handoff_lib.tcl,lib_$*)
	$(call handoff_written,$@)

# Open every view with the tool that reads it
# The netlist, SPEF and SDC checks read the slow corner's views.
HANDOFF_CHECKS =
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)
HANDOFF_CHECK_RUN = HANDOFF_LEFS="$(FINAL_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" HANDOFF_DB=$(HANDOFF_DB) \
  HANDOFF_ARC_PORT="out_data[0]" HANDOFF_BOARD_LOAD=10 \
  $(PYTHON_EXE) flow/handoff_check.py --design $(DESIGN_NAME) --db $(HANDOFF_DB) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

handoff: $(HANDOFF_VIEWS)
	@$(HANDOFF_CHECK_RUN) --dir $(HANDOFF_DIR) --logs $(HANDOFF_LOGS)

check-handoff:
	@$(HANDOFF_CHECK_RUN) --dir $(HANDOFF_CHECK_DIR) --logs $(HANDOFF_CHECK_DIR)/logs --only $(HANDOFF_CHECKS)

# Show that the view checks fail on broken views
# Each case breaks one view in a copy of the folder, links the others, and runs only that view's check.
HANDOFF_FAULTS = $(HANDOFF_DIR)/faults
HANDOFF_FAULT_CASES = truncated_gds:gds truncated_lef:lef missing_lib:lib_typ_1p20V_25C untimed_lib:lib_slow_1p08V_125C \
                      truncated_netlist:netlist open_supply:pg_netlist misnamed_sdc:sdc_func truncated_spef:spef
check-handoff-fault:
	@for case in $(HANDOFF_FAULT_CASES); do \
	  fault=$${case%%:*}; check=$${case#*:}; folder=$(HANDOFF_FAULTS)/$$fault; name=$$folder/$(DESIGN_NAME); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for view in $(notdir $(HANDOFF_VIEWS)); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "FAIL $(HANDOFF_DIR)/$$view missing, run make handoff first"; exit 1; }; \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $$folder/$$view; \
	  done; \
	  case $$fault in \
	    truncated_gds) rm $$name.gds; head -c 1000000 $(HANDOFF_NAME).gds > $$name.gds;; \
	    truncated_lef) rm $$name.lef; head -n 300 $(HANDOFF_NAME).lef > $$name.lef;; \
	    missing_lib) rm $${name}_typ_1p20V_25C.lib;; \
	    untimed_lib) rm $${name}_slow_1p08V_125C.lib; \
	      awk '/^    (pin|bus)\(/ {skip = /pin\("out_data\[0\]"\)/} skip && /^      timing\(\)/ {depth = 1; next} \
	        depth {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); next} {print}' \
	        $(HANDOFF_NAME)_slow_1p08V_125C.lib > $${name}_slow_1p08V_125C.lib;; \
	    truncated_netlist) rm $$name.v; head -n 20000 $(HANDOFF_NAME).v > $$name.v;; \
	    open_supply) rm $${name}_pg.v; sed '0,/\.VDD(VDD)/s//.VDD()/' $(HANDOFF_NAME)_pg.v > $${name}_pg.v;; \
	    misnamed_sdc) rm $${name}_func.sdc; \
	      sed 's/get_ports {clk_adc}/get_ports {clk_adcx}/' $(HANDOFF_NAME)_func.sdc > $${name}_func.sdc;; \
	    truncated_spef) rm $${name}_nominal.spef; head -c 20000000 $(HANDOFF_SPEF) > $${name}_nominal.spef;; \
	  esac; \
	  if $(HANDOFF_CHECK_RUN) --dir $$folder --logs $$folder/logs --only $$check > $$folder/check.log 2>&1; then \
	    echo "FAIL check-handoff passed $$fault"; exit 1; \
	  elif grep -q -E "^FAIL ($$check|$${check%%_*}) " $$folder/check.log; then \
	    echo "pass check-handoff fails on $$fault: $$(grep -m1 -E "^FAIL ($$check|$${check%%_*}) " $$folder/check.log)"; \
	  else echo "FAIL check-handoff failed $$fault for another reason, see $$folder/check.log"; exit 1; fi; \
	done
