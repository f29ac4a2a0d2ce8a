# Recipes that run the team's tools: gatesyn (synthesis), laypnr (layout), eqcheck (equivalence)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis, one level at a time
define synth_rule
$(call netlist,$(1)): tools/synth.tcl $(RTL_$(1)) $(call constraint_files,$(1))
	@mkdir -p $(BUILD)/$(1)/synth
	rm -rf $(BUILD)/$(1)/synth/stages
	$(if $(VARIANT),MACRO=$(MACRO)) $(GATESYN) tools/synth.tcl $(1) $(SDC_$(1)) $(BUILD)/$(1)/synth "$(BLACKBOXES_$(1))" $(RTL_$(1)) \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/synth/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Layout stages of every level
# Each stage reads the database of the one before and writes its own .odb, .def and netlist. The
# top's stages also read the partitions' views and its own procedures (LAYOUT_INPUTS_xbar_top).
define layout_rule
$(call database,$(1),floorplan): $(call netlist,$(1)) $(call setup_files,$(1)) flow/$(1)/floorplan.tcl \
    flow/$(1)/pdn.tcl $(FLOW_LIB) $(call constraint_files,$(1)) $(LAYOUT_INPUTS_$(1))
	@mkdir -p $(BUILD)/$(1)/floorplan
	$(call layout_environment,$(1)) $(LAYPNR) -exit flow/$(1)/floorplan.tcl \
	  > $(BUILD)/$(1)/floorplan/run.log 2>&1 || (tail -30 $(BUILD)/$(1)/floorplan/run.log; exit 1)

$(call database,$(1),scan): $(call database,$(1),floorplan) flow/$(1)/scan.tcl $(LAYOUT_INPUTS_$(1))
	@mkdir -p $(BUILD)/$(1)/scan
	$(call layout_environment,$(1)) $(LAYPNR) -exit flow/$(1)/scan.tcl \
	  > $(BUILD)/$(1)/scan/run.log 2>&1 || (tail -30 $(BUILD)/$(1)/scan/run.log; exit 1)

$(call database,$(1),place): $(call database,$(1),scan) flow/$(1)/place.tcl $(LAYOUT_INPUTS_$(1))
	@mkdir -p $(BUILD)/$(1)/place
	$(call layout_environment,$(1)) $(LAYPNR) -exit flow/$(1)/place.tcl \
	  > $(BUILD)/$(1)/place/run.log 2>&1 || (tail -30 $(BUILD)/$(1)/place/run.log; exit 1)
	cat $(BUILD)/$(1)/place/timing.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rule,$(level))))

# Back-end stages of the partitions
# Each reads the database of the one before, with both corners. The final stage fills the rows and
# writes the layout, its GDS and SPEF; the GDS's pin shapes are then drawn as metal.
define backend_rule
$(call database,$(1),$(2)): $(call database,$(1),$(3)) flow/$(1)/$(4).tcl $(call setup_files,$(1)) $(BACKEND_LIB) \
    $(call constraint_files,$(1))
	@mkdir -p $(BUILD)/$(1)/$(2)
	$(call layout_environment,$(1)) $(LAYPNR) -exit flow/$(1)/$(4).tcl \
	  > $(BUILD)/$(1)/$(2)/run.log 2>&1 || (tail -30 $(BUILD)/$(1)/$(2)/run.log; exit 1)
	$(if $(filter final,$(2)),$(PYTHON_EXE) flow/lib/pin_metal.py $(BUILD)/$(1)/final/$(1).gds $(KLAYOUT_TECH))
	cat $(BUILD)/$(1)/$(2)/timing.rpt
endef
$(foreach level,$(PARTITIONS),$(eval $(call backend_rule,$(level),cts,place,cts)))
$(foreach level,$(PARTITIONS),$(eval $(call backend_rule,$(level),groute,cts,groute)))
$(foreach level,$(PARTITIONS),$(eval $(call backend_rule,$(level),route,groute,route)))
$(foreach level,$(PARTITIONS),$(eval $(call backend_rule,$(level),final,route,finish)))

define final_files_rule
$(foreach kind,def gds spef,$(BUILD)/$(1)/final/$(1).$(kind)): $(call database,$(1),final)
	test -f $$@ && touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call final_files_rule,$(level))))

# Partition views for the top, each corner in a session of its own
# With several corners loaded, the fast model would take the slow clock-to-output. The slow session also
# writes the abstract, copies the GDS and keeps the database that the views were made from.
define views_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(call database,$(1),final) flow/lib/views.tcl $(FLOW_LIB) \
    $(call constraint_files,$(1))
	@mkdir -p $(BUILD)/$(1)/views
	$(call view_environment,$(1),$(2)) $(LAYPNR) -exit flow/lib/views.tcl \
	  > $(BUILD)/$(1)/views/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/views/$(2).log; exit 1)
endef
$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_rule,$(level),$(corner)))))

define view_files_rule
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/views/$(1)_slow.lib
	test -f $$@ && touch $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_files_rule,$(level))))

# Equivalence of the stitched quadrant with its RTL
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with the inputs one below. Shift mode is held off, and the scan outputs, which the RTL ties low,
# are taken off both sides.
EQ_DIR = $(BUILD)/xbar_quadrant/equivalence

.PHONY: equivalence
equivalence: $(call database,xbar_quadrant,scan)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top xbar_quadrant --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(MACRO).lib \
	  --remove-port scan_out -o $(EQ_DIR)/in/reference.v \
	  --findings $(EQ_DIR)/in/findings.txt $(RTL_xbar_quadrant) > $(EQ_DIR)/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \[9:0\] scan_out;/\1wire [9:0] scan_out;/' \
	  $(BUILD)/xbar_quadrant/scan/xbar_quadrant.v > $(EQ_DIR)/in/netlist.v
	cp -r $(BUILD)/xbar_quadrant/synth/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'xbar_quadrant'" \
	  "verilog_design2_top: 'xbar_quadrant'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBERTY)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_step']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: 4" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY = $(foreach vt,LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
  '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)')) \
  '$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(MACRO).lib'

# Static IR drop of each placed partition, to compare floorplans (flow/lib/ir_placed.tcl)
define ir_placed_rule
.PHONY: ir-placed-$(1)
ir-placed-$(1): $(call database,$(1),place) flow/lib/ir_placed.tcl
	$(call layout_environment,$(1)) $(LAYPNR) -exit flow/lib/ir_placed.tcl > $(BUILD)/$(1)/place/ir.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/place/ir.log; exit 1)
	grep -E 'Net  |Total power|Worstcase IR drop|Percentage drop' $(BUILD)/$(1)/place/ir.log
endef
$(foreach level,$(PARTITIONS),$(eval $(call ir_placed_rule,$(level))))
.PHONY: ir-placed
ir-placed: $(foreach level,$(PARTITIONS),ir-placed-$(level))
