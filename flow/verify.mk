# Scan shift, four-state and control reset simulations of the placed netlists and the top's RTL

VERIFY := $(BUILD)/verify
YOSYS ?= yosys

# Cell models from the typical Liberty of every threshold flavour
# The clock gates (a statetable) and the scan flops come from tests/models instead.
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_MODELS := $(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_*.lib*))))
CELL_MODELS := $(VERIFY)/cells/asap7_cells.v
SIMULATION_MODELS := $(CELL_MODELS) tests/models/asap7_icg_sdfh_model.v tb/$(MACRO).sv
SCAN_SCRIPTS := scripts/scan_shift.py scripts/netlist.py
FOUR_STATE_SCRIPTS := scripts/four_state.py scripts/netlist.py
placed_netlist = $(BUILD)/$(1)/place/$(1).v
# The derivative's four-state runs take its own RTL and macro model
four_state_options = $(if $(VARIANT),--design $(call design_file,$(1)) --macro-model tb/$(MACRO).sv )

$(CELL_MODELS):
	@mkdir -p $(dir $@)
	$(YOSYS) -q -p "$(foreach lib,$(LIBERTY_MODELS),read_liberty -ignore_miss_func $(lib);) delete SDFH*; \
	  write_verilog -noattr $@" > $(VERIFY)/cells/models.log 2>&1

.PHONY: verify scan-shift four-state scan-shift-cases four-state-cases

verify: scan-shift four-state scan-shift-cases four-state-cases control-reset control-reset-cases

# Scan shift through every chain of a placed level
# The top's chains run through the partitions, so their placed netlists come along.
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

top_scan_options = $(if $(filter xbar_top,$(1)),--clock clk_ctrl \
  $(foreach level,$(PARTITIONS),--block $(level)=$(call placed_netlist,$(level))))

define scan_shift_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(call database,$(1),place) $(SIMULATION_MODELS) $(SCAN_SCRIPTS) \
    $(if $(filter xbar_top,$(1)),$(foreach level,$(PARTITIONS),$(call database,$(level),place)))
	$(PYTHON) scripts/scan_shift.py --netlist $(call placed_netlist,$(1)) --models $(SIMULATION_MODELS) \
	  $(call top_scan_options,$(1)) \
	  --clock clk_step --out $(VERIFY)/scan/$(1) --simulate "$$(SIMULATE_NETLIST)"
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

# Four-state runs: the top's RTL, each placed partition, and the placed top with its partitions
four-state: four-state-xbar_top $(foreach level,$(PARTITIONS),four-state-$(level)) four-state-xbar_top-placed

.PHONY: four-state-xbar_top four-state-xbar_top-placed
four-state-xbar_top: $(RTL_xbar_top) $(SIMULATION_MODELS) tests/four_state/xbar_top_tb.sv $(FOUR_STATE_SCRIPTS)
	$(PYTHON) scripts/four_state.py --level xbar_top --models $(CELL_MODELS) $(call four_state_options,xbar_top)--out $(VERIFY)/four_state/xbar_top \
	  --simulate "$(SIMULATE_RTL)"

four-state-xbar_top-placed: $(foreach level,$(LEVELS),$(call database,$(level),place)) $(SIMULATION_MODELS) \
    tests/four_state/xbar_top_tb.sv $(FOUR_STATE_SCRIPTS)
	$(PYTHON) scripts/four_state.py --level xbar_top --netlist $(call placed_netlist,xbar_top) \
	  $(foreach level,$(PARTITIONS),--block $(level)=$(call placed_netlist,$(level))) --models $(CELL_MODELS) \
	  $(call four_state_options,xbar_top)--out $(VERIFY)/four_state/xbar_top_placed --simulate "$(SIMULATE_NETLIST)"

define four_state_rule
.PHONY: four-state-$(1)
four-state-$(1): $(call database,$(1),place) $(SIMULATION_MODELS) tests/four_state/$(1)_tb.sv \
    tests/four_state/partition_steps.svh $(FOUR_STATE_SCRIPTS)
	$(PYTHON) scripts/four_state.py --level $(1) --netlist $(call placed_netlist,$(1)) --models $(CELL_MODELS) \
	  $(call four_state_options,$(1))--out $(VERIFY)/four_state/$(1) --simulate "$$(SIMULATE_NETLIST)"
endef
$(foreach level,$(PARTITIONS),$(eval $(call four_state_rule,$(level))))

# Floorplan checks of the derivative
# Its macros, macro rows and floorplan targets are in its layout settings, so the partitions' checks and
# their failing cases read them as its layout does. The 1.2 GHz grade keeps release 1.0's floorplan.
ifneq ($(VARIANT),)
$(foreach level,$(PARTITIONS),$(eval check-floorplan-$(level): private export GRADE_SETTINGS := \
  $(call grade_settings,$(level))))
check-floorplan-cases: private export GRADE_SETTINGS := $(call grade_settings,xbar_quadrant)
endif

# Each check must fail on the broken copies that tests/cases makes of the placed quadrant and the RTL
CASE_DIR := $(VERIFY)/cases
expect_failure = if $(3) > $(CASE_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a broken design"; exit 1; \
	elif ! grep -q "$(2)" $(CASE_DIR)/$(1).log; then \
	  echo "$(1): the check failed, but not on $(2)"; exit 1; \
	else \
	  echo "$(1): failed on $(2), as it should"; \
	fi

scan-shift-cases: $(call database,xbar_quadrant,place) $(SIMULATION_MODELS) $(SCAN_SCRIPTS) \
    tests/cases/scan_broken_chain.py
	@mkdir -p $(CASE_DIR)
	@for kind in enable skip; do \
	  $(PYTHON) tests/cases/scan_broken_chain.py --kind $$kind --netlist $(call placed_netlist,xbar_quadrant) \
	    --models $(SIMULATION_MODELS) --out $(CASE_DIR)/scan_$$kind.v || exit 1; \
	done
	@$(call expect_failure,scan_enable,shift of xbar_quadrant: FAIL,$(PYTHON) scripts/scan_shift.py \
	  --netlist $(CASE_DIR)/scan_enable.v --models $(SIMULATION_MODELS) --clock clk_step \
	  --out $(CASE_DIR)/scan_enable --simulate "$(SIMULATE_NETLIST)")
	@$(call expect_failure,scan_skip,is on no chain,$(PYTHON) scripts/scan_shift.py \
	  --netlist $(CASE_DIR)/scan_skip.v --models $(SIMULATION_MODELS) --clock clk_step \
	  --out $(CASE_DIR)/scan_skip --simulate "$(SIMULATE_NETLIST)")

four-state-cases: $(call database,xbar_quadrant,place) $(SIMULATION_MODELS) $(RTL_xbar_top) $(FOUR_STATE_SCRIPTS) \
    tests/cases/four_state_unreset.py
	@mkdir -p $(CASE_DIR)
	@$(PYTHON) tests/cases/four_state_unreset.py --kind rtl --source rtl/step_sequencer.sv \
	  --out $(CASE_DIR)/unreset_rtl/step_sequencer.sv
	@$(PYTHON) tests/cases/four_state_unreset.py --kind netlist --source $(call placed_netlist,xbar_quadrant) \
	  --models $(SIMULATION_MODELS) --out $(CASE_DIR)/unreset_netlist.v
	@$(call expect_failure,unreset_rtl,step_index is unknown,$(PYTHON) scripts/four_state.py --level xbar_top \
	  --models $(CELL_MODELS) $(call four_state_options,xbar_top)--replace rtl/step_sequencer.sv=$(CASE_DIR)/unreset_rtl/step_sequencer.sv --out $(CASE_DIR)/unreset_rtl \
	  --simulate "$(SIMULATE_RTL)")
	@$(call expect_failure,unreset_netlist,cluster_dst is unknown,$(PYTHON) scripts/four_state.py \
	  --level xbar_quadrant --netlist $(CASE_DIR)/unreset_netlist.v --models $(CELL_MODELS) \
	  $(call four_state_options,xbar_quadrant)--out $(CASE_DIR)/unreset_netlist --simulate "$(SIMULATE_NETLIST)")

# Schedule writes of the wide-macro derivative at resets, on both halves of one word and under step reads, on its
# RTL whatever VARIANT says. The failing cases run the testbench on copies of its schedule store with one hazard
# left open.
HAZARDS := build/wide/verify/hazards
WIDE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/xbar_top_wide.json'))['files']))")
HAZARD_SOURCES := $(CELL_MODELS) tests/models/asap7_icg_sdfh_model.v $(WIDE_RTL) tb/fakeram7_256x256.sv \
  tb/wide/wide_hazards_tb.sv
HAZARD_STORE := rtl/wide/schedule_store_wide.sv

# $(1) is the run folder, $(2) the sources
hazard_run = mkdir -p $(1) && printf '%s\n' $(abspath $(2)) > $(1)/files.f && \
	$(subst {top},wide_hazards_tb,$(subst {files},$(1)/files.f,$(SIMULATE_RTL))) > $(1)/simulation.log 2>&1 && \
	grep -q '^WIDE HAZARDS PASS' $(1)/simulation.log

# $(1) is the kind of broken store, $(2) the failure the testbench must report
hazard_case = $(PYTHON) tests/cases/wide_store_broken.py --kind $(1) --source $(HAZARD_STORE) \
	  --out $(HAZARDS)/cases/$(1)/schedule_store_wide.sv > /dev/null || exit 1; \
	if $(call hazard_run,$(HAZARDS)/cases/$(1),$(patsubst $(HAZARD_STORE),$(HAZARDS)/cases/$(1)/schedule_store_wide.sv,\
	  $(HAZARD_SOURCES))); then \
	  echo "$(1): the testbench passed a broken store"; exit 1; \
	elif ! grep -q "$(2)" $(HAZARDS)/cases/$(1)/simulation.log; then \
	  echo "$(1): the testbench failed, but not on $(2)"; exit 1; \
	else \
	  echo "$(1): failed on $(2), as it should ($$(grep -c '^FAIL' $(HAZARDS)/cases/$(1)/simulation.log) failures)"; \
	fi

.PHONY: wide-hazards wide-hazards-cases

wide-hazards: $(HAZARD_SOURCES)
	@if $(call hazard_run,$(HAZARDS),$(HAZARD_SOURCES)); then result=pass; else result=FAIL; fi; \
	grep -E '^(test |FAIL|wide hazards:)' $(HAZARDS)/simulation.log | head -40; \
	echo "wide-hazards: $$result (log $(HAZARDS)/simulation.log)"; \
	test $$result = pass

wide-hazards-cases: $(HAZARD_SOURCES) tests/cases/wide_store_broken.py
	@$(call hazard_case,read_address,FAIL load_mode_low: .*kept half)
	@$(call hazard_case,write_address,FAIL load_mode_low: .*written half)
	@$(call hazard_case,keep_closed,FAIL both_halves: .*kept half)
	@$(call hazard_case,keep_late,FAIL step_reset: .*kept half)

# Directed tests of the AXI4-Lite slave at a control reset, on the top's RTL of the build. The failing case
# runs them on a copy of the slave whose handshakes and responses stay open until the synchronized reset.
CONTROL_RESET := $(VERIFY)/control_reset
CONTROL_RESET_SOURCES := $(CELL_MODELS) tests/models/asap7_icg_sdfh_model.v $(RTL_xbar_top) tb/$(MACRO).sv \
  tb/control_reset_tb.sv

# $(1) is the run folder, $(2) the sources
control_reset_run = mkdir -p $(1) && printf '%s\n' $(abspath $(2)) > $(1)/files.f && \
	{ $(subst {top},control_reset_tb,$(subst {files},$(1)/files.f,$(SIMULATE_RTL))) > $(1)/simulation.log 2>&1; \
	grep -E '^(FAIL|control reset:)' $(1)/simulation.log | head -20; tail -1 $(1)/simulation.log | grep -q '^BENCH PASS'; }

.PHONY: control-reset control-reset-cases

control-reset: $(CONTROL_RESET_SOURCES)
	@if $(call control_reset_run,$(CONTROL_RESET),$(CONTROL_RESET_SOURCES)); then result=pass; else result=FAIL; fi; \
	echo "control-reset: $$result (log $(CONTROL_RESET)/simulation.log)"; \
	test $$result = pass

control-reset-cases: $(CONTROL_RESET_SOURCES) tests/cases/axi_reset_open.py
	@mkdir -p $(CASE_DIR)/control_reset_open
	@$(PYTHON) tests/cases/axi_reset_open.py --source rtl/axi_lite_regs.sv \
	  --out $(CASE_DIR)/control_reset_open/axi_lite_regs.sv
	@$(call expect_failure,control_reset_open,FAIL ready_low: s_axi_awready is 1 at edge,\
	  $(call control_reset_run,$(CASE_DIR)/control_reset_open/run,$(patsubst rtl/axi_lite_regs.sv,\
	  $(CASE_DIR)/control_reset_open/axi_lite_regs.sv,$(CONTROL_RESET_SOURCES))))
