# Hand-off files of a revision, for chip integration
# Each level gets its GDS, abstract, timing models, routed netlist, parasitics and constraints by mode.

REVISION ?= A0
HANDOFF := $(BUILD)/handoff/$(REVISION)

handoff_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(BUILD)/xbar_top/final/xbar_top.gds \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).gds)
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level/constraints; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/final/$$level.spef $(HANDOFF)/$$level/ && \
	  cp constraints/$$level/*.sdc $(HANDOFF)/$$level/constraints/ && \
	  rm -f $(HANDOFF)/$$level/constraints/flow.sdc $(HANDOFF)/$$level/constraints/views.sdc || exit 1; \
	done
	cp $(BUILD)/xbar_top/final/xbar_top.gds $(HANDOFF)/xbar_top/
	for level in $(PARTITIONS); do cp $(BUILD)/$$level/views/$$level.gds $(HANDOFF)/$$level/ || exit 1; done
	ls -l $(HANDOFF)/*
