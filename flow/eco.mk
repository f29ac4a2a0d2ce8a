# Revision B0: the hold-and-transition ECO on the routed A0 layouts
# make b0 runs each level's ECO and writes the partitions' B0 views and the exchange's B0 GDS. The
# budget check holds each level to the change budget, with its macros unmoved.

b0_views = $(BUILD)/$(1)/b0/views/$(1).lef $(BUILD)/$(1)/b0/views/$(1).gds \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/b0/views/$(1)_$(corner).lib)

define b0_view_files_rule
$(BUILD)/$(1)/b0/views/$(1).lef $(BUILD)/$(1)/b0/views/$(1).gds: $(BUILD)/$(1)/b0/views/$(1)_slow.lib
	test -f $$@ && touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call b0_view_files_rule,$(level))))

$(BUILD)/xbar_top/b0/views/xbar_top.lef: $(BUILD)/xbar_top/b0/views/xbar_top_slow.lib
	test -f $@ && touch $@

# GDS of the whole B0 exchange, from the partitions' B0 layouts
$(BUILD)/xbar_top/b0/xbar_top.gds: $(BUILD)/xbar_top/b0/xbar_top_own.gds flow/xbar_top/merge_gds.py \
    $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/b0/views/$(level).gds) flow/lib/pin_metal.py
	$(PYTHON_EXE) flow/xbar_top/merge_gds.py $< $@ $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/b0/views/$(level).gds) \
	  > $(BUILD)/xbar_top/b0/merge.log 2>&1 || (cat $(BUILD)/xbar_top/b0/merge.log; rm -f $@; exit 1)
	$(PYTHON_EXE) flow/lib/pin_metal.py $@ $(KLAYOUT_TECH) >> $(BUILD)/xbar_top/b0/merge.log 2>&1 \
	  || (cat $(BUILD)/xbar_top/b0/merge.log; rm -f $@; exit 1)
	cat $(BUILD)/xbar_top/b0/merge.log

.PHONY: b0 b0-check b0-check-cases
b0: $(foreach level,$(PARTITIONS),$(call b0_views,$(level)) $(BUILD)/$(level)/b0/$(level).def) \
  $(BUILD)/xbar_top/b0/xbar_top.def $(BUILD)/xbar_top/b0/xbar_top.gds

# Change budget of each level: under 4% of its logic cells added, removed, resized or moved, hold
# buffers under 10% of the logic cell area, and no macro or partition moved
ECO_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  $(MACRO).lef) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)

b0-check: b0
	@for level in $(LEVELS); do \
	  echo "== $$level"; \
	  $(PYTHON_EXE) scripts/eco_changes.py $(BUILD)/$$level/final/$$level.def $(BUILD)/$$level/b0/$$level.def \
	    $(foreach lef,$(ECO_LEF),--lef $(lef)) || exit 1; \
	done

b0-check-cases:
	$(PYTHON_EXE) tests/cases/eco_cases.py
