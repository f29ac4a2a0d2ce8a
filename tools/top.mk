# Back-end stages of the top, run by laypnr
# Each reads the database of the one before, with both corners and the partitions' views of each.
# The final stage fills the rows and writes the layout, the top's own GDS with the partitions left
# empty, the SPEF and the constraints.
define top_stage_rule
$(call database,xbar_top,$(1)): $(call database,xbar_top,$(2)) flow/xbar_top/$(3).tcl $(TOP_BACKEND_INPUTS)
	@mkdir -p $(BUILD)/xbar_top/$(1)
	$(call layout_environment,xbar_top) $(LAYPNR) -exit flow/xbar_top/$(3).tcl \
	  > $(BUILD)/xbar_top/$(1)/run.log 2>&1 || (tail -30 $(BUILD)/xbar_top/$(1)/run.log; exit 1)
	cat $(BUILD)/xbar_top/$(1)/timing.rpt
endef
$(eval $(call top_stage_rule,cts,place,cts))
$(eval $(call top_stage_rule,groute,cts,groute))
$(eval $(call top_stage_rule,route,groute,route))
$(eval $(call top_stage_rule,final,route,finish))

$(addprefix $(BUILD)/xbar_top/final/,xbar_top.def xbar_top.v xbar_top.spef xbar_top.sdc xbar_top_own.gds): \
    $(call database,xbar_top,final)
	test -f $@ && touch $@

# Views of the exchange for the chip, each corner in a session of its own, run by laypnr
# The slow session also writes the abstract.
define top_views_rule
$(BUILD)/xbar_top/views/xbar_top_$(1).lib: $(call database,xbar_top,final) $(BUILD)/xbar_top/final/xbar_top.spef \
    flow/xbar_top/views.tcl $(TOP_BACKEND_INPUTS)
	@mkdir -p $(BUILD)/xbar_top/views
	$(call view_environment,xbar_top,$(1)) $(LAYPNR) -exit flow/xbar_top/views.tcl \
	  > $(BUILD)/xbar_top/views/$(1).log 2>&1 || (tail -30 $(BUILD)/xbar_top/views/$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_views_rule,$(corner))))

$(BUILD)/xbar_top/views/xbar_top.lef: $(BUILD)/xbar_top/views/xbar_top_slow.lib
	test -f $@ && touch $@
