# B0 ECO stages, run by laypnr
# Each level's ECO reads its routed A0 database. The partitions' B0 views are written as A0's are,
# one corner a session, and the top's ECO reads them.

ECO_LIB := flow/lib/eco.tcl

define eco_partition_rule
$(call database,$(1),b0): $(call database,$(1),final) flow/$(1)/eco.tcl $(ECO_LIB) $(call setup_files,$(1)) $(BACKEND_LIB) \
    $(call constraint_files,$(1))
	@mkdir -p $(BUILD)/$(1)/b0
	$(call layout_environment,$(1)) $(LAYPNR) -exit flow/$(1)/eco.tcl \
	  > $(BUILD)/$(1)/b0/run.log 2>&1 || (tail -30 $(BUILD)/$(1)/b0/run.log; exit 1)
	$(PYTHON_EXE) flow/lib/pin_metal.py $(BUILD)/$(1)/b0/$(1).gds $(KLAYOUT_TECH)
	cat $(BUILD)/$(1)/b0/changes.rpt $(BUILD)/$(1)/b0/timing.rpt

$(foreach kind,def gds spef v,$(BUILD)/$(1)/b0/$(1).$(kind)): $(call database,$(1),b0)
	test -f $$@ && touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call eco_partition_rule,$(level))))

define eco_views_rule
$(BUILD)/$(1)/b0/views/$(1)_$(2).lib: $(call database,$(1),b0) flow/lib/views.tcl $(FLOW_LIB) \
    $(call constraint_files,$(1))
	@mkdir -p $(BUILD)/$(1)/b0/views
	$(call view_environment,$(1),$(2)) VIEW_STAGE=b0 $(LAYPNR) -exit flow/lib/views.tcl \
	  > $(BUILD)/$(1)/b0/views/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/b0/views/$(2).log; exit 1)
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_views_rule,$(level),$(corner)))))

$(call database,xbar_top,b0): $(call database,xbar_top,final) flow/xbar_top/eco.tcl $(ECO_LIB) $(TOP_BACKEND_INPUTS) \
    $(foreach level,$(PARTITIONS),$(call b0_views,$(level)))
	@mkdir -p $(BUILD)/xbar_top/b0
	$(call layout_environment,xbar_top) $(LAYPNR) -exit flow/xbar_top/eco.tcl \
	  > $(BUILD)/xbar_top/b0/run.log 2>&1 || (tail -30 $(BUILD)/xbar_top/b0/run.log; exit 1)
	cat $(BUILD)/xbar_top/b0/changes.rpt $(BUILD)/xbar_top/b0/timing.rpt

$(addprefix $(BUILD)/xbar_top/b0/,xbar_top.def xbar_top.v xbar_top.spef xbar_top_own.gds): $(call database,xbar_top,b0)
	test -f $@ && touch $@

define eco_top_views_rule
$(BUILD)/xbar_top/b0/views/xbar_top_$(1).lib: $(call database,xbar_top,b0) flow/xbar_top/views.tcl $(TOP_BACKEND_INPUTS)
	@mkdir -p $(BUILD)/xbar_top/b0/views
	$(call view_environment,xbar_top,$(1)) VIEW_STAGE=b0 $(LAYPNR) -exit flow/xbar_top/views.tcl \
	  > $(BUILD)/xbar_top/b0/views/$(1).log 2>&1 || (tail -30 $(BUILD)/xbar_top/b0/views/$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_top_views_rule,$(corner))))
