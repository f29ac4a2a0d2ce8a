# Levels, files and stages of the implementation flow

LEVELS := xbar_quadrant xbar_global xbar_top
PARTITIONS := xbar_quadrant xbar_global
BUILD := build
PYTHON ?= python3
OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:
.SECONDARY:

# Sources, from the design descriptions
design_file = $(if $(filter xbar_top,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(call design_file,$(1))'))['files']))")
RTL_xbar_quadrant := $(call rtl_files,xbar_quadrant)
RTL_xbar_global := $(call rtl_files,xbar_global)
RTL_xbar_top := $(call rtl_files,xbar_top)

# The top is built around its partitions, which are hardened apart
BLACKBOXES_xbar_quadrant :=
BLACKBOXES_xbar_global :=
BLACKBOXES_xbar_top := xbar_quadrant xbar_global

# Constraints of synthesis and layout, with scan_en free
SDC_xbar_quadrant ?= constraints/xbar_quadrant/flow.sdc
SDC_xbar_global ?= constraints/xbar_global/flow.sdc
SDC_xbar_top ?= constraints/xbar_top/flow.sdc

FLOW_LIB := $(filter-out flow/lib/picture.tcl,$(wildcard flow/lib/*.tcl))
netlist = $(BUILD)/$(1)/synth/$(1).v
database = $(BUILD)/$(1)/$(2)/$(1).odb
layout_environment = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(call netlist,$(1)) SDC_FILE=$(SDC_$(1))

.PHONY: synth floorplan scan place pictures check-floorplan check-floorplan-cases count-vt ci-flow

synth: $(foreach level,$(LEVELS),$(call netlist,$(level)))
floorplan: $(foreach level,$(PARTITIONS),$(call database,$(level),floorplan))
scan: $(foreach level,$(PARTITIONS),$(call database,$(level),scan))
place: $(foreach level,$(PARTITIONS),$(call database,$(level),place))
pictures: $(foreach level,$(PARTITIONS),runs/$(level)_place.png)

# Threshold flavours
# SLVT may take at most 32% of the standard cells of a level, in the netlist and after placement.
count-vt: synth
	$(PYTHON) scripts/count_vt.py --kinds $(foreach level,$(LEVELS),$(call netlist,$(level))) \
	  $(wildcard $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/place/$(level).def))

# Pictures and the floorplan and scan check of each placed partition
# Both start from the DEF in the open flow's OpenROAD, which cannot read the router's databases.
define partition_rules
runs/$(1)_place.png: $(BUILD)/$(1)/place/$(1).def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ \
	  $(OPENROAD) -exit -no_init flow/lib/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(call database,$(1),place)
	LEVEL=$(1) FLOORPLAN_DEF=$(BUILD)/$(1)/floorplan/$(1).def PLACED_DEF=$(BUILD)/$(1)/place/$(1).def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

check-floorplan: $(foreach level,$(PARTITIONS),check-floorplan-$(level))

# CI
# The quadrant through global placement and stitching (each stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open supply), equivalence of
# its stitched netlist, then legal placement with the floorplan and scan check and its failing cases.
ci-flow: $(call database,xbar_quadrant,scan) equivalence check-floorplan-xbar_quadrant check-floorplan-cases count-vt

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
