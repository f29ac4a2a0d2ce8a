# Hand-off files of a revision, for chip integration
# Each level gets its GDS, abstract, timing models, routed netlist, parasitics and constraints by mode;
# the layout's own constraints (flow, flow_shift, targets, views) stay behind.
# REVISION=B0 takes the ECO's layouts and views, and the B0 limits among the constraints.
# GRADE=1200 takes the 1.2 GHz grade's final layouts into build/g1200/handoff/, and VARIANT=wide the
# wide-macro derivative's into build/wide/handoff/; neither has another revision.

ifeq ($(FLAVOUR),)
REVISION ?= A0
HANDOFF := $(BUILD)/handoff/$(REVISION)
else
HANDOFF := $(BUILD)/handoff
endif
handoff_stage := $(if $(filter B0,$(REVISION)),b0,final)
handoff_views := $(if $(filter B0,$(REVISION)),b0/views,views)

handoff_files = $(BUILD)/$(1)/$(handoff_views)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(handoff_views)/$(1)_$(corner).lib) \
  $(BUILD)/$(1)/$(handoff_stage)/$(1).v $(BUILD)/$(1)/$(handoff_stage)/$(1).spef

# Mode constraints of the grade
# Its mode files read clocks.sdc and drivers.sdc from the level's folder, above their own, so the
# hand-off keeps that layout.
GRADE_MODE_FILES := run.sdc load.sdc shift.sdc ports.sdc limits.sdc

.PHONY: handoff
ifneq ($(and $(FLAVOUR),$(filter-out A0,$(REVISION))),)
handoff:
	$(error no revision $(REVISION) in the $(if $(GRADE),1.2 GHz grade,wide-macro derivative), which hands off its final layouts alone: leave REVISION unset)
else
# Mode constraints of the wide-macro derivative
# Its mode files read release 1.0's drivers from the level's folder, above their own, and the top's read
# release 1.0's ports and mode files there as well, so the hand-off keeps that layout with those files
# alone. A partition's mode files read its own clocks and port budgets.
WIDE_MODE_FILES := run.sdc load.sdc shift.sdc limits.sdc
wide_release_files = drivers.sdc $(if $(filter xbar_top,$(1)),ports.sdc clocks.sdc run.sdc load.sdc shift.sdc)
wide_own_files = $(WIDE_MODE_FILES) $(if $(filter xbar_top,$(1)),,clocks.sdc ports.sdc)

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(BUILD)/xbar_top/$(handoff_stage)/xbar_top.gds \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/$(handoff_views)/$(level).gds)
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level/constraints; \
	  cp $(BUILD)/$$level/$(handoff_views)/$$level.lef $(BUILD)/$$level/$(handoff_views)/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp $(BUILD)/$$level/$(handoff_stage)/$$level.v $(BUILD)/$$level/$(handoff_stage)/$$level.spef $(HANDOFF)/$$level/ || exit 1; \
	done
ifeq ($(FLAVOUR),)
	for level in $(LEVELS); do \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/constraints/ && \
	  rm -f $(addprefix $(HANDOFF)/$$level/constraints/,flow.sdc flow_shift.sdc targets.sdc views.sdc) || exit 1; \
	  if [ $(REVISION) = B0 ]; then cp -r constraints/$$level/b0 $(HANDOFF)/$$level/constraints/ || exit 1; fi; \
	done
else ifeq ($(FLAVOUR),wide)
	$(foreach level,$(LEVELS),mkdir -p $(HANDOFF)/$(level)/constraints/wide && \
	  cp $(addprefix constraints/$(level)/,$(call wide_release_files,$(level))) $(HANDOFF)/$(level)/constraints/ && \
	  cp $(addprefix constraints/$(level)/wide/,$(call wide_own_files,$(level))) $(HANDOFF)/$(level)/constraints/wide/ \
	  || exit 1;)
else
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level/constraints/g$(GRADE) && \
	  cp constraints/$$level/clocks.sdc constraints/$$level/drivers.sdc $(HANDOFF)/$$level/constraints/ && \
	  cp $(addprefix constraints/$$level/g$(GRADE)/,$(GRADE_MODE_FILES)) $(HANDOFF)/$$level/constraints/g$(GRADE)/ \
	    || exit 1; \
	done
endif
	cp $(BUILD)/xbar_top/$(handoff_stage)/xbar_top.gds $(HANDOFF)/xbar_top/
	for level in $(PARTITIONS); do cp $(BUILD)/$$level/$(handoff_views)/$$level.gds $(HANDOFF)/$$level/ || exit 1; done
	ls -l $(HANDOFF)/*
endif
