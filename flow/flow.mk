# Levels, files and stages of the implementation flow

LEVELS := xbar_quadrant xbar_global xbar_top
PARTITIONS := xbar_quadrant xbar_global

# Speed grades and the wide-macro derivative
# Without GRADE or VARIANT, every target builds release 1.0's grade, clk_step at 1.0 GHz, into build/. GRADE=1200
# builds the 1.2 GHz grade (833 ps) into build/g1200/, from its constraints in constraints/LEVEL/g1200/
# and its layout settings in flow/LEVEL/g1200.tcl, which each level's setup.tcl reads last. Its
# sign-off configurations are signoff/LEVEL_1200.toml, and its pictures go to runs/g1200/. VARIANT=wide
# builds the wide-macro derivative (three 256-bit schedule macros per partition, 1.0 GHz) the same way, into
# build/wide/, from its design descriptions designs/LEVEL_wide.json (its own RTL in rtl/wide/), its
# constraints in constraints/LEVEL/wide/ and its settings in flow/LEVEL/wide.tcl; its configurations are
# signoff/LEVEL_wide.toml, and its pictures go to runs/wide/.
GRADE ?=
VARIANT ?=
ifneq ($(and $(GRADE),$(VARIANT)),)
$(error GRADE and VARIANT do not combine: give one of them)
endif
ifneq ($(GRADE),)
ifneq ($(GRADE),1200)
$(error no grade $(GRADE): leave GRADE unset for release 1.0's 1.0 GHz, or give 1200)
endif
FLAVOUR := g1200
SUFFIX := _1200
else ifneq ($(VARIANT),)
ifneq ($(VARIANT),wide)
$(error no variant $(VARIANT): leave VARIANT unset for release 1.0's macros, or give wide)
endif
FLAVOUR := wide
SUFFIX := _wide
else
FLAVOUR :=
SUFFIX :=
endif
BUILD := build$(if $(FLAVOUR),/$(FLAVOUR))
# The partitions' schedule macro
MACRO := $(if $(filter wide,$(VARIANT)),fakeram7_256x256,fakeram_256x128)
RUNS := runs$(if $(FLAVOUR),/$(FLAVOUR))
constraints_dir = constraints/$(1)$(if $(FLAVOUR),/$(FLAVOUR))
constraint_files = $(wildcard constraints/$(1)/*.sdc $(if $(FLAVOUR),constraints/$(1)/$(FLAVOUR)/*.sdc))
grade_settings = $(if $(FLAVOUR),flow/$(1)/$(FLAVOUR).tcl)
config = signoff/$(1)$(SUFFIX).toml
setup_files = flow/$(1)/setup.tcl $(call grade_settings,$(1))
PYTHON ?= python3
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:
.SECONDARY:

# Sources, from the design descriptions
design_file = $(if $(VARIANT),designs/$(1)_$(VARIANT).json,$(if $(filter xbar_top,$(1)),design.json,designs/$(1).json))
rtl_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(call design_file,$(1))'))['files']))")
RTL_xbar_quadrant := $(call rtl_files,xbar_quadrant)
RTL_xbar_global := $(call rtl_files,xbar_global)
RTL_xbar_top := $(call rtl_files,xbar_top)

# The top is built around its partitions, which are hardened apart
BLACKBOXES_xbar_quadrant :=
BLACKBOXES_xbar_global :=
BLACKBOXES_xbar_top := xbar_quadrant xbar_global

# Constraints of synthesis and of the layout's run mode, with scan_en low; the layout's shift mode reads
# flow_shift.sdc beside them
SDC_xbar_quadrant ?= $(call constraints_dir,xbar_quadrant)/flow.sdc
SDC_xbar_global ?= $(call constraints_dir,xbar_global)/flow.sdc
SDC_xbar_top ?= $(call constraints_dir,xbar_top)/flow.sdc

# Back end of the partitions: clock tree, global route, detailed route, fill and GDS
BACKEND_LIB := flow/lib/backend.tcl flow/lib/pin_metal.py flow/lib/eco.tcl
BACKEND_STAGES := cts groute route final
PYTHON_EXE ?= python3
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/views.tcl flow/lib/eco.tcl flow/lib/ir_placed.tcl $(BACKEND_LIB),$(wildcard flow/lib/*.tcl))
netlist = $(BUILD)/$(1)/synth/$(1).v
database = $(BUILD)/$(1)/$(2)/$(1).odb
layout_environment = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(call netlist,$(1)) SDC_FILE=$(SDC_$(1)) \
  SHIFT_SDC_FILE=$(call constraints_dir,$(1))/flow_shift.sdc $(if $(FLAVOUR),GRADE_SETTINGS=$(call grade_settings,$(1)))

# Partition views for the top: an abstract, the GDS and a timing model for each corner, from the
# final layout
VIEW_CORNERS := slow typical fast
views = $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).gds \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
view_environment = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(2) SDC_FILE=$(call constraints_dir,$(1))/views.sdc \
  $(if $(FLAVOUR),GRADE_SETTINGS=$(call grade_settings,$(1))) $(if $(VARIANT),MACRO=$(MACRO))

# The top's stages also read the partitions' views and the top's own procedures.
TOP_PROCEDURES := flow/xbar_top/partitions.tcl flow/xbar_top/chains.tcl flow/xbar_top/checks.tcl
LAYOUT_INPUTS_xbar_top = $(foreach level,$(PARTITIONS),$(call views,$(level))) $(TOP_PROCEDURES)

.PHONY: synth views floorplan scan place pictures early check-floorplan check-floorplan-cases count-vt ci-flow \
  $(BACKEND_STAGES) route-pictures congestion-maps

synth: $(foreach level,$(LEVELS),$(call netlist,$(level)))
views: $(foreach level,$(PARTITIONS),$(call views,$(level)))
floorplan: $(foreach level,$(LEVELS),$(call database,$(level),floorplan))
scan: $(foreach level,$(LEVELS),$(call database,$(level),scan))
place: $(foreach level,$(LEVELS),$(call database,$(level),place))
pictures: $(foreach level,$(LEVELS),$(RUNS)/$(level)_place.png)
$(foreach stage,$(BACKEND_STAGES),$(eval $(stage): $(foreach level,$(PARTITIONS),$(call database,$(level),$(stage)))))
route-pictures: $(foreach level,$(PARTITIONS),$(RUNS)/$(level)_route.png)
congestion-maps: $(foreach level,$(PARTITIONS),$(RUNS)/$(level)_congestion.png)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Threshold flavours
# SLVT may take at most 32% of the standard cells of a level, in the netlist and after placement.
count-vt: synth
	$(PYTHON) scripts/count_vt.py --kinds $(foreach level,$(LEVELS),$(call netlist,$(level))) \
	  $(wildcard $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/$(level).def))

# The count must refuse a netlist over the SLVT limit
.PHONY: count-vt-case
count-vt-case:
	@if $(PYTHON) scripts/count_vt.py tests/cases/slvt_heavy.v; then \
	  echo "slvt_heavy: the count passed a netlist over the limit"; exit 1; \
	else \
	  echo "slvt_heavy: refused, as it should"; \
	fi

# Pictures and the floorplan and scan check of each placed partition
# Both start from the DEF in the open flow's OpenROAD, which cannot read the router's databases.
define partition_rules
$(RUNS)/$(1)_place.png: $(BUILD)/$(1)/place/$(1).def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ $(if $(VARIANT),MACRO=$(MACRO)) \
	  $(OPENROAD) -exit -no_init flow/lib/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1

$(RUNS)/$(1)_route.png: $(BUILD)/$(1)/final/$(1).def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ RESOLUTION=0.36 $(if $(VARIANT),MACRO=$(MACRO)) \
	  $(OPENROAD) -exit -no_init flow/lib/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1

# Congestion map of the last global route, over the placement
$(RUNS)/$(1)_congestion.png: $(call database,$(1),groute) scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $(BUILD)/$(1)/groute/$(1).def \
	  --congestion $(BUILD)/$(1)/groute/congestion.rpt --lef $(KIT_LEF)/$(MACRO).lef \
	  --cell-lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --cell-lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --out $$@

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call database,$(1),place)
	LEVEL=$(1) FLOORPLAN_DEF=$(BUILD)/$(1)/floorplan/$(1).def PLACED_DEF=$(BUILD)/$(1)/place/$(1).def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# The top: its picture shows the partitions from their abstracts, and its own check holds the
# outline, the partitions, the pins, the port buffers and the chains to the plan.
$(RUNS)/xbar_top_place.png: $(BUILD)/xbar_top/place/xbar_top.def flow/xbar_top/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/xbar_top DEF_FILE=$< IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_init flow/xbar_top/picture.tcl > $(BUILD)/xbar_top/place/picture.log 2>&1

.PHONY: check-floorplan-xbar_top
check-floorplan-xbar_top: $(call database,xbar_top,place)
	BUILD_DIR=$(BUILD)/xbar_top PLACED_DEF=$(BUILD)/xbar_top/place/xbar_top.def \
	  $(OPENROAD) -exit -no_init scripts/check_top_floorplan.tcl

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# The top's check must fail on each broken copy of the placed top in tests/cases
TOP_CASES := $(wildcard tests/cases/top_case_*.tcl)

.PHONY: check-top-floorplan-cases
check-top-floorplan-cases: $(call database,xbar_top,place)
	@mkdir -p $(BUILD)/xbar_top/cases
	@for case in $(TOP_CASES); do \
	  name=$$(basename $$case .tcl | sed 's/^top_case_//'); \
	  broken=$(BUILD)/xbar_top/cases/$$name.def; \
	  BUILD_DIR=$(BUILD)/xbar_top CASE_FILE=$$case SOURCE_DEF=$(BUILD)/xbar_top/place/xbar_top.def BROKEN_DEF=$$broken \
	    $(OPENROAD) -exit -no_init tests/cases/apply_top_case.tcl > $(BUILD)/xbar_top/cases/$$name.log 2>&1 || exit 1; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if BUILD_DIR=$(BUILD)/xbar_top PLACED_DEF=$$broken \
	      $(OPENROAD) -exit -no_init scripts/check_top_floorplan.tcl > $(BUILD)/xbar_top/cases/$$name.check 2>&1; then \
	    echo "$$name: the check passed a broken design"; exit 1; \
	  elif ! grep -q "FAIL $$expected" $(BUILD)/xbar_top/cases/$$name.check; then \
	    echo "$$name: the check failed, but not on $$expected"; exit 1; \
	  else \
	    echo "$$name: failed on $$expected, as it should"; \
	  fi; \
	done

# Constraints and taps of each placed level, before routing
# The DEF is judged, since the sign-off command reads no database of the router.
SIGNOFF ?= signoff
early: $(foreach level,$(LEVELS),early-$(level))

define early_rule
.PHONY: early-$(1)
early-$(1): $(call database,$(1),place) $(if $(filter xbar_top,$(1)),$(foreach level,$(PARTITIONS),$(call views,$(level))))
	$(SIGNOFF) run $(call config,$(1)) -j 4 --early $(BUILD)/$(1)/place/$(1).def --out $(BUILD)/signoff/$(1).early \
	  > $(BUILD)/$(1)/place/early.log 2>&1; status=$$$$?; tail -3 $(BUILD)/$(1)/place/early.log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# CI
# The quadrant through global placement and stitching (each stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open supply), equivalence of
# its stitched netlist, then legal placement with the floorplan and scan check and its failing cases.
ci-flow: $(call database,xbar_quadrant,scan) equivalence check-floorplan-xbar_quadrant check-floorplan-cases count-vt count-vt-case

# The check must fail on each broken copy of the placed quadrant in tests/cases
CASES := $(wildcard tests/cases/case_*.tcl)

check-floorplan-cases: $(call database,xbar_quadrant,place)
	@mkdir -p $(BUILD)/xbar_quadrant/cases
	@for case in $(CASES); do \
	  name=$$(basename $$case .tcl | sed 's/^case_//'); \
	  broken=$(BUILD)/xbar_quadrant/cases/$$name.def; \
	  CASE_FILE=$$case SOURCE_DEF=$(BUILD)/xbar_quadrant/place/xbar_quadrant.def BROKEN_DEF=$$broken \
	    $(OPENROAD) -exit -no_init tests/cases/apply_case.tcl > $(BUILD)/xbar_quadrant/cases/$$name.log 2>&1 || exit 1; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if LEVEL=xbar_quadrant FLOORPLAN_DEF=$(BUILD)/xbar_quadrant/floorplan/xbar_quadrant.def PLACED_DEF=$$broken \
	      $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/xbar_quadrant/cases/$$name.check 2>&1; then \
	    echo "$$name: the check passed a broken design"; exit 1; \
	  elif ! grep -q "FAIL $$expected" $(BUILD)/xbar_quadrant/cases/$$name.check; then \
	    echo "$$name: the check failed, but not on $$expected"; exit 1; \
	  else \
	    echo "$$name: failed on $$expected, as it should"; \
	  fi; \
	done
