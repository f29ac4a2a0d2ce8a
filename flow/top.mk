# Back end of the top, its picture, flat timing across the levels and its sign-off

TOP_STAGES := cts groute route final
TOP_BACKEND_INPUTS = flow/xbar_top/setup.tcl flow/xbar_top/backend.tcl $(FLOW_LIB) \
  $(wildcard constraints/xbar_top/*.sdc) $(LAYOUT_INPUTS_xbar_top)

.PHONY: top-cts top-groute top-route top-final top-gds top-picture flat-timing flat-timing-cases signoff-top
top-cts: $(call database,xbar_top,cts)
top-groute: $(call database,xbar_top,groute)
top-route: $(call database,xbar_top,route)
top-final: $(call database,xbar_top,final)
top-gds: $(BUILD)/xbar_top/final/xbar_top.gds
top-picture: runs/xbar_top_route.png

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
runs/xbar_top_route.png: $(BUILD)/xbar_top/final/xbar_top.def flow/xbar_top/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/xbar_top DEF_FILE=$< IMAGE_FILE=$@ ROUTED=1 \
	  $(OPENROAD) -exit -no_init flow/xbar_top/picture.tcl > $(BUILD)/xbar_top/final/picture.log 2>&1

# Flat timing
# Every level's final netlist is linked at the top and timed with its own parasitics, each quadrant
# copy and the global by read_spef -path, in one session a mode and corner (make -j6 runs them side
# by side). scripts/flat_timing.sh picks the files and judges the run.
STA ?= sta
FLAT_MODES := run load shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
FLAT_INPUTS := scripts/flat_timing.sh scripts/flat_timing.tcl $(wildcard constraints/xbar_top/*.sdc) \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef)

.PHONY: $(addprefix flat-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-,$(FLAT_RUNS))

$(addprefix flat-,$(FLAT_RUNS)): flat-%: $(FLAT_INPUTS)
	BUILD=$(BUILD) STA=$(STA) scripts/flat_timing.sh $(subst ., ,$*)

# The flat timing must fail on each broken input in tests/cases, and for the reason that the case
# names on its line '# expect: TEXT'.
FLAT_CASES := $(wildcard tests/cases/flat_case_*.sh)

flat-timing-cases: $(FLAT_INPUTS)
	@for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .sh); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if BUILD=$(BUILD) STA=$(STA) scripts/flat_timing.sh run slow $$case > /dev/null; then \
	    echo "$$name: flat timing passed a broken input"; exit 1; \
	  elif ! grep -q "$$expected" $(BUILD)/xbar_top/flat/cases/$$name.log; then \
	    echo "$$name: flat timing failed, but not on $$expected"; exit 1; \
	  else \
	    echo "$$name: failed on $$expected, as it should"; \
	  fi; \
	done

# Sign-off of the top, after the partitions' own whole runs
# The run takes the machine's sign-off lock, so that no two whole runs share its memory. Most of it
# is the DRC windows, which SIGNOFF_JOBS runs side by side.
SIGNOFF_JOBS ?= 4
signoff-top: $(BUILD)/xbar_top/final/xbar_top.def $(BUILD)/xbar_top/final/xbar_top.gds
	flock /tmp/signoff.lock $(SIGNOFF) run signoff/xbar_top.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/xbar_top \
	  > $(BUILD)/xbar_top/final/signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/xbar_top/final/signoff.log; exit $$status
