# Back end of the top, its picture, flat timing across the levels and its sign-off

TOP_STAGES := cts groute route final
TOP_BACKEND_INPUTS = $(call setup_files,xbar_top) flow/xbar_top/backend.tcl $(FLOW_LIB) \
  $(call constraint_files,xbar_top) $(LAYOUT_INPUTS_xbar_top)

.PHONY: top-cts top-groute top-route top-final top-gds top-picture flat-timing flat-timing-cases signoff-top
top-cts: $(call database,xbar_top,cts)
top-groute: $(call database,xbar_top,groute)
top-route: $(call database,xbar_top,route)
top-final: $(call database,xbar_top,final)
top-gds: $(BUILD)/xbar_top/final/xbar_top.gds
top-picture: $(RUNS)/xbar_top_route.png

# GDS of the whole exchange
# The partitions' layouts go into their empty cells in the top's own GDS, and the top's pin shapes
# are then drawn as metal, as in the partitions.
$(BUILD)/xbar_top/final/xbar_top.gds: $(BUILD)/xbar_top/final/xbar_top_own.gds flow/xbar_top/merge_gds.py \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).gds) flow/lib/pin_metal.py
	$(PYTHON_EXE) flow/xbar_top/merge_gds.py $< $@ $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).gds) \
	  > $(BUILD)/xbar_top/final/merge.log 2>&1 || (cat $(BUILD)/xbar_top/final/merge.log; rm -f $@; exit 1)
	$(PYTHON_EXE) flow/lib/pin_metal.py $@ $(KLAYOUT_TECH) >> $(BUILD)/xbar_top/final/merge.log 2>&1 \
	  || (cat $(BUILD)/xbar_top/final/merge.log; rm -f $@; exit 1)
	cat $(BUILD)/xbar_top/final/merge.log

# Picture of the routed top, partitions as their outlines
$(RUNS)/xbar_top_route.png: $(BUILD)/xbar_top/final/xbar_top.def flow/xbar_top/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/xbar_top DEF_FILE=$< IMAGE_FILE=$@ ROUTED=1 \
	  $(OPENROAD) -exit -no_init flow/xbar_top/picture.tcl > $(BUILD)/xbar_top/final/picture.log 2>&1

# Flat timing
# Every level's final netlist is linked at the top and timed with its own parasitics, each quadrant
# copy and the global by read_spef -path, in one session a mode and corner (make -j6 runs them side
# by side). scripts/flat_timing.sh picks the files and judges the run; GRADE=1200 has it take the
# grade's layouts, sign-off runs and constraints, VARIANT=wide the derivative's, with its macro.
STA ?= sta
timing_environment = GRADE=$(GRADE)$(if $(VARIANT), VARIANT=$(VARIANT) MACRO=$(MACRO)) BUILD=$(BUILD) STA=$(STA)
FLAT_MODES := run load shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
FLAT_INPUTS := scripts/flat_timing.sh scripts/flat_timing.tcl $(call constraint_files,xbar_top) \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef)

.PHONY: $(addprefix flat-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-,$(FLAT_RUNS))

$(addprefix flat-,$(FLAT_RUNS)): flat-%: $(FLAT_INPUTS)
	$(timing_environment) scripts/flat_timing.sh $(subst ., ,$*)

# The flat timing must fail on each broken input in tests/cases, and for the reason that the case
# names on its line '# expect: TEXT'.
FLAT_CASES := $(wildcard tests/cases/flat_case_*.sh)

flat-timing-cases: $(FLAT_INPUTS)
	@for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .sh); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if $(timing_environment) scripts/flat_timing.sh run slow $$case > /dev/null; then \
	    echo "$$name: flat timing passed a broken input"; exit 1; \
	  elif ! grep -q "$$expected" $(BUILD)/xbar_top/flat/cases/$$name.log; then \
	    echo "$$name: flat timing failed, but not on $$expected"; exit 1; \
	  else \
	    echo "$$name: failed on $$expected, as it should"; \
	  fi; \
	done

# scan_en in the shift mode
# Each level's worst setup and hold path from scan_en and the worst transition on its tree, at SS and
# FF, the top flat since its tree runs on into the partitions. REVISION=B0 takes the B0 layouts and
# limits, GRADE=1200 the grade's layouts and constraints, VARIANT=wide the derivative's.
# scripts/scan_enable.sh picks the files and judges the run; the report of each level and corner is in
# build/LEVEL/scan_enable/ (scan_enable_b0/ for B0, or in the grade's or the derivative's build folder).
SCAN_ENABLE_RUNS := $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(level).$(corner)))
SCAN_ENABLE_INPUTS := scripts/scan_enable.sh scripts/scan_enable.tcl \
  $(wildcard constraints/*/shift.sdc $(if $(FLAVOUR),constraints/*/$(FLAVOUR)/*.sdc))

.PHONY: scan-enable scan-enable-cases $(addprefix scan-enable-,$(SCAN_ENABLE_RUNS))
scan-enable: $(addprefix scan-enable-,$(SCAN_ENABLE_RUNS))

$(addprefix scan-enable-,$(SCAN_ENABLE_RUNS)): scan-enable-%: $(SCAN_ENABLE_INPUTS)
	$(timing_environment) scripts/scan_enable.sh $(subst ., ,$*)

# The report must fail on each broken case in tests/cases, for the reason on its line '# expect: TEXT'.
# A case names its level ('# level: NAME') and may set a transition limit ('# limit: PS').
SCAN_ENABLE_CASES := $(wildcard tests/cases/scan_enable_*.sdc)

scan-enable-cases: $(SCAN_ENABLE_INPUTS)
	@for case in $(SCAN_ENABLE_CASES); do \
	  name=$$(basename $$case .sdc); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  limit=$$(sed -n 's/^# limit: //p' $$case); \
	  if $(timing_environment) SLEW_LIMIT=$$limit scripts/scan_enable.sh $$level slow $$case \
	      > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: the scan_en report passed a broken input"; exit 1; \
	  elif ! grep -q "$$expected" $(BUILD)/$$name.log; then \
	    echo "$$name: the scan_en report failed, but not on $$expected"; cat $(BUILD)/$$name.log; exit 1; \
	  else \
	    echo "$$name: failed on $$expected, as it should"; \
	  fi; \
	done

# Sign-off runs
# A whole run of a level goes to a folder named after its configuration.
signoff_run = $(BUILD)/signoff/$(basename $(notdir $(call config,$(1))))

# Macro power
# Each schedule macro's power on the workload, from the partitions' whole sign-off runs (A0 and B0, or
# the single revision of the 1.2 GHz grade or of the wide-macro derivative), against the specification's
# 2.0 mW per macro; the table goes to macro_power.csv in the build folder.
MACRO_POWER_RUNS := $(foreach level,$(PARTITIONS),$(call signoff_run,$(level)) $(if $(FLAVOUR),,$(BUILD)/signoff/$(level)_b0))

.PHONY: macro-power macro-power-case
macro-power:
	$(PYTHON) scripts/macro_power.py --csv $(BUILD)/macro_power.csv $(if $(VARIANT),--macro $(MACRO) )$(MACRO_POWER_RUNS)

# The check must fail on a report with a macro below the floor.
macro-power-case:
	@if $(PYTHON) scripts/macro_power.py tests/cases/macro_power_low > $(BUILD)/macro_power_case.log 2>&1; then \
	  echo "macro_power_low: the check passed a macro at 1.5 mW"; exit 1; \
	elif ! grep -q "FAIL, macro_power_low u_schedule_store.g_macro\[3\]" $(BUILD)/macro_power_case.log; then \
	  echo "macro_power_low: the check failed, but not on macro 3"; exit 1; \
	else \
	  echo "macro_power_low: failed on macro 3, as it should"; \
	fi

# Partition budgets against the top
# The top's share of the period at every partition pin group, from the boundary report of its final
# layout, must stay within the partition's budget in its sign-off configuration, and an input group's
# earliest arrival must not come before its earliest budget. The check must fail on the two reports in
# tests/cases: in one the top takes 655 ps of the global's 640 at tile_src, in the other it brings
# tile_src 12 ps after the reference, before the global's earliest 40 ps. The cases are read against the
# 1.2 GHz grade's configurations, whose budgets they are written for, in either grade.
BOUNDARY_CONFIGS = $(foreach level,$(PARTITIONS),--config $(level)=$(call config,$(level)))
BOUNDARY_CASE_CONFIGS = $(foreach level,$(PARTITIONS),--config $(level)=signoff/$(level)_1200.toml)

.PHONY: boundary-budgets boundary-budgets-case
boundary-budgets: $(BUILD)/xbar_top/final/xbar_top.def
	$(PYTHON) scripts/boundary_budgets.py $(BUILD)/xbar_top/final/boundary.rpt $(BOUNDARY_CONFIGS)

boundary-budgets-case:
	@for case in over_budget:"the top takes 655.0 ps" too_early:"the top brings it at 12.0 ps"; do \
	  name=boundary_$${case%%:*}; expected=$${case#*:}; \
	  if $(PYTHON) scripts/boundary_budgets.py tests/cases/$$name.rpt $(BOUNDARY_CASE_CONFIGS) \
	      > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a broken report"; exit 1; \
	  elif ! grep -q "FAIL: xbar_global tile_src (input): $$expected" $(BUILD)/$$name.log; then \
	    echo "$$name: the check failed, but not on tile_src"; cat $(BUILD)/$$name.log; exit 1; \
	  else \
	    echo "$$name: failed on tile_src, as it should"; \
	  fi; \
	done

# Hold buffers
# Each level's final layout must keep its hold buffers under 10% of its logic cell area, fill and taps
# left out, as the ECO's change budget does. The check must fail on tests/cases/hold_cells_heavy.def.
.PHONY: hold-cells hold-cells-case
hold-cells: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).def)
	@status=0; for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/hold_cells.py $(BUILD)/$$level/final/$$level.def $(foreach lef,$(ECO_LEF),--lef $(lef)) \
	    || status=1; \
	done; exit $$status

hold-cells-case:
	@if $(PYTHON_EXE) scripts/hold_cells.py tests/cases/hold_cells_heavy.def $(foreach lef,$(ECO_LEF),--lef $(lef)) \
	    > $(BUILD)/hold_cells_case.log 2>&1; then \
	  echo "hold_cells_heavy: the check passed a layout over the limit"; exit 1; \
	elif ! grep -q "FAIL: hold buffers take" $(BUILD)/hold_cells_case.log; then \
	  echo "hold_cells_heavy: the check failed, but not on the hold share"; cat $(BUILD)/hold_cells_case.log; exit 1; \
	else \
	  echo "hold_cells_heavy: failed on the hold share, as it should"; \
	fi

# Sign-off of the top, after the partitions' own whole runs
# The run takes the machine's sign-off lock, so that no two whole runs share its memory. Most of it
# is the DRC windows, which SIGNOFF_JOBS runs side by side.
SIGNOFF_JOBS ?= 4
signoff-top: $(BUILD)/xbar_top/final/xbar_top.def $(BUILD)/xbar_top/final/xbar_top.gds
	flock /tmp/signoff.lock $(SIGNOFF) run $(call config,xbar_top) -j $(SIGNOFF_JOBS) --record \
	  --out $(call signoff_run,xbar_top) \
	  > $(BUILD)/xbar_top/final/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/xbar_top/final/signoff.log; exit $$status
