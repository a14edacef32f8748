GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck

TOOL_VERSIONS := $(BUILD)/tool_versions.txt

# content hash of a stage's inputs; the stamp is only rewritten when the content changes, so a stage
# reruns when an input's content changes and not when only its time stamp does
define hash_inputs
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
.SECONDARY:
FORCE:

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; $(LAYPNR) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LIBS_slow)
STAGE_COMMON := flow/common.tcl $(KIT_VIEWS) $(TOOL_VERSIONS)

# synthesis
SYNTH_COMMON := tools/synth.tcl $(KIT_VIEWS) $(TOOL_VERSIONS)
$(BUILD)/rbf_lanes/synth.sha: $(RTL_FILES) constraints/rbf_lanes.func.sdc $(SYNTH_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/rbf_top/synth.sha: $(RTL_FILES) constraints/rbf_top.func.sdc $(SYNTH_COMMON) FORCE
	$(hash_inputs)

BLACKBOX_rbf_lanes :=
BLACKBOX_rbf_top := rbf_lanes

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	LIB_FILES="$(LIBS_slow)" $(GATESYN) tools/synth.tcl $* $@ constraints/$*.func.sdc $(@D)/stages \
	    $(BLACKBOX_$*) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(@D)/synth.log

# layout stages; each reads the database of the stage before it
# The top's layout is timed with the partition's budget views, so that it is repaired to the partition's
# port budgets; the hand-off and the checks read the real views.
LAYOUT_ENV = LEVEL=$* BUILD_DIR=$(@D) BLOCK_LEFS="$(BLOCK_LEFS_$*)" BLOCK_LIBS="$(FLOW_BLOCK_LIBS_$*)"
BLOCK_LEFS_rbf_top = $(PARTITION_DIR)/abstract.lef
BLOCK_LIBS_rbf_top = $(PARTITION_DIR)/abstract_CORNER.lib
FLOW_BLOCK_LIBS_rbf_top = $(PARTITION_DIR)/budget_CORNER.lib

define layout_stage
	$(LAYOUT_ENV) $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(@D)/$(or $(2),$(basename $(@F))).log $(1) \
	    > /dev/null 2>&1 || { tail -30 $(@D)/$(or $(2),$(basename $(@F))).log; exit 1; }
endef

$(BUILD)/%/1_floorplan.sha: $(BUILD)/%/synth.v flow/%.tcl flow/floorplan.tcl flow/pins_south.tcl flow/spare_cells.tcl \
        flow/scan_swap.tcl constraints/%.func.sdc $(STAGE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.sha
	$(call layout_stage,flow/floorplan.tcl)

$(BUILD)/%/2_pdn.sha: $(BUILD)/%/1_floorplan.odb flow/%.tcl flow/pdn.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/2_pdn.odb: $(BUILD)/%/2_pdn.sha
	$(call layout_stage,flow/pdn.tcl)

$(BUILD)/%/3_global.sha: $(BUILD)/%/2_pdn.odb flow/%.tcl flow/place_global.tcl flow/scan_stitch.tcl \
        constraints/%.func.sdc $(STAGE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/3_global.odb: $(BUILD)/%/3_global.sha
	$(call layout_stage,flow/place_global.tcl)

$(BUILD)/%/4_detail.sha: $(BUILD)/%/3_global.odb flow/%.tcl flow/place_detail.tcl flow/scan_enable.tcl \
        constraints/%.func.sdc $(STAGE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/4_detail.odb: $(BUILD)/%/4_detail.sha
	$(call layout_stage,flow/place_detail.tcl)

# checks on the placed design: unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies
# (a constraint that matches nothing is only a warning of the timer, so its log is searched for one)
$(BUILD)/%/3_global.checked: $(BUILD)/%/3_global.odb flow/check_placed.tcl
	@rm -f $@
	$(LAYOUT_ENV) STAGE=3_global $(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(@D)/check_placed.log \
	    flow/check_placed.tcl > /dev/null 2>&1 || { grep "check_placed" $(@D)/check_placed.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing|is empty)" $(@D)/check_placed.log; then \
	    echo "check_placed: FAIL constraints that match nothing"; exit 1; fi
	@grep "check_placed: PASS" $(@D)/check_placed.log
	touch $@

# clock tree, routing, fill and the final database; from the tree on, every stage times both modes at
# the slow and the fast corner
ROUTE_VIEWS := $(KIT_VIEWS) $(LIBS_fast) $(RCX_RULES)
ROUTE_COMMON := flow/scenes.tcl constraints/%.func.sdc constraints/%.shift.sdc $(STAGE_COMMON) $(ROUTE_VIEWS)
ROUTE_ENV = CORNER="slow fast" RCX_RULES=$(RCX_RULES)

$(BUILD)/%/5_cts.sha: $(BUILD)/%/4_detail.odb flow/%.tcl flow/cts.tcl flow/clock_trunk.tcl $(ROUTE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.sha
	$(ROUTE_ENV) $(call layout_stage,flow/cts.tcl)

$(BUILD)/%/5_repair.sha: $(BUILD)/%/5_cts.odb flow/%.tcl flow/repair_tree.tcl $(ROUTE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/5_repair.odb: $(BUILD)/%/5_repair.sha
	$(ROUTE_ENV) $(call layout_stage,flow/repair_tree.tcl)

$(BUILD)/%/6_groute.sha: $(BUILD)/%/5_repair.odb flow/%.tcl flow/route_global.tcl $(ROUTE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/6_groute.odb: $(BUILD)/%/6_groute.sha
	$(ROUTE_ENV) $(call layout_stage,flow/route_global.tcl)

$(BUILD)/%/7_route.sha: $(BUILD)/%/6_groute.odb flow/%.tcl flow/route_detail.tcl $(ROUTE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.sha
	$(ROUTE_ENV) $(call layout_stage,flow/route_detail.tcl)

$(BUILD)/%/8_fill.sha: $(BUILD)/%/7_route.odb flow/%.tcl flow/fill.tcl $(STAGE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/8_fill.odb: $(BUILD)/%/8_fill.sha
	$(call layout_stage,flow/fill.tcl)

$(BUILD)/%/final.sha: $(BUILD)/%/8_fill.odb flow/%.tcl flow/final.tcl $(ROUTE_COMMON) FORCE
	$(hash_inputs)
$(BUILD)/%/final.odb: $(BUILD)/%/final.sha
	$(ROUTE_ENV) $(call layout_stage,flow/final.tcl)
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# The top of release 1.4.0 takes the top's clock tree into a folder of its own, where one stage holds the
# 133 MHz grade and the top's later stages follow with its settings.
TOP_140 := $(BUILD)/rbf_top_140
BLOCK_LEFS_rbf_top_140 = $(BLOCK_LEFS_rbf_top)
FLOW_BLOCK_LIBS_rbf_top_140 = $(FLOW_BLOCK_LIBS_rbf_top)
TOP_140_COMMON := flow/rbf_top_140.tcl flow/rbf_top.tcl flow/scenes.tcl constraints/rbf_top.func.sdc \
    constraints/rbf_top.shift.sdc constraints/rbf_top_140.func.sdc constraints/rbf_top_140.shift.sdc $(STAGE_COMMON) \
    $(ROUTE_VIEWS)

$(TOP_140)/5_cts.sha: $(BUILD)/rbf_top/5_cts.odb flow/grade_closure.tcl $(TOP_140_COMMON) FORCE
	$(hash_inputs)
$(TOP_140)/5_cts.odb: private LAYOUT_ENV = LEVEL=rbf_top_140 BUILD_DIR=$(TOP_140) BLOCK_LEFS="$(BLOCK_LEFS_rbf_top)" \
    BLOCK_LIBS="$(FLOW_BLOCK_LIBS_rbf_top)" GRADE_START=$(BUILD)/rbf_top/5_cts.odb
$(TOP_140)/5_cts.odb: $(TOP_140)/5_cts.sha
	$(ROUTE_ENV) $(call layout_stage,flow/grade_closure.tcl)

$(TOP_140)/5_repair.sha: $(TOP_140)/5_cts.odb flow/repair_tree.tcl $(TOP_140_COMMON) FORCE
	$(hash_inputs)
$(TOP_140)/6_groute.sha: $(TOP_140)/5_repair.odb flow/route_global.tcl $(TOP_140_COMMON) FORCE
	$(hash_inputs)
$(TOP_140)/7_route.sha: $(TOP_140)/6_groute.odb flow/route_detail.tcl $(TOP_140_COMMON) FORCE
	$(hash_inputs)
$(TOP_140)/8_fill.sha: $(TOP_140)/7_route.odb flow/fill.tcl $(TOP_140_COMMON) FORCE
	$(hash_inputs)
$(TOP_140)/final.sha: $(TOP_140)/8_fill.odb flow/final.tcl $(TOP_140_COMMON) FORCE
	$(hash_inputs)

# The partition of release 1.5.0 takes the partition's clock tree into a folder of its own, where the same stage holds
# the 133 MHz grade and the partition's later stages follow with its settings.
LANES_150 := $(BUILD)/rbf_lanes_150
LANES_150_COMMON := flow/rbf_lanes_150.tcl flow/rbf_lanes.tcl flow/scenes.tcl constraints/rbf_lanes.func.sdc \
    constraints/rbf_lanes.shift.sdc $(STAGE_COMMON) $(ROUTE_VIEWS)

$(LANES_150)/5_cts.sha: $(BUILD)/rbf_lanes/5_cts.odb flow/grade_closure.tcl $(LANES_150_COMMON) FORCE
	$(hash_inputs)
$(LANES_150)/5_cts.odb: private LAYOUT_ENV = LEVEL=rbf_lanes_150 BUILD_DIR=$(LANES_150) BLOCK_LEFS="" BLOCK_LIBS="" \
    GRADE_START=$(BUILD)/rbf_lanes/5_cts.odb
$(LANES_150)/5_cts.odb: $(LANES_150)/5_cts.sha
	$(ROUTE_ENV) $(call layout_stage,flow/grade_closure.tcl)

$(LANES_150)/5_repair.sha: $(LANES_150)/5_cts.odb flow/repair_tree.tcl $(LANES_150_COMMON) FORCE
	$(hash_inputs)
$(LANES_150)/6_groute.sha: $(LANES_150)/5_repair.odb flow/route_global.tcl $(LANES_150_COMMON) FORCE
	$(hash_inputs)
$(LANES_150)/7_route.sha: $(LANES_150)/6_groute.odb flow/route_detail.tcl $(LANES_150_COMMON) FORCE
	$(hash_inputs)
$(LANES_150)/8_fill.sha: $(LANES_150)/7_route.odb flow/fill.tcl $(LANES_150_COMMON) FORCE
	$(hash_inputs)
$(LANES_150)/final.sha: $(LANES_150)/8_fill.odb flow/final.tcl $(LANES_150_COMMON) FORCE
	$(hash_inputs)
$(LANES_150)/views.sdc: constraints/rbf_lanes.func.sdc
	grep -v -e set_driving_cell -e 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@test $$(grep -c 'get_ports scan_en' $@) -eq 0 || { echo "views.sdc: scan_en still held"; exit 1; }

# the partition's abstract, and its timing views of the routed layout at each corner, each in a
# session of its own and from the SDC without its driving cells
# The views serve both modes of the top. scan_en is left free in them, so that they carry its arcs for the
# shift mode; the top's functional mode holds it low at its own port.
$(BUILD)/%/views.sdc: constraints/%.func.sdc
	grep -v -e set_driving_cell -e 'set_case_analysis 0 \[get_ports scan_en\]' $< > $@
	@test $$(grep -c 'get_ports scan_en' $@) -eq 0 || { echo "views.sdc: scan_en still held"; exit 1; }
$(BUILD)/%/abstract.lef: $(BUILD)/%/final.odb $(BUILD)/%/views.sdc flow/abstract.tcl
	VIEW_SDC=$(@D)/views.sdc RCX_RULES=$(RCX_RULES) CORNER=fast $(call layout_stage,flow/abstract.tcl,abstract_fast)
	VIEW_SDC=$(@D)/views.sdc RCX_RULES=$(RCX_RULES) CORNER=typ $(call layout_stage,flow/abstract.tcl,abstract_typ)
	VIEW_SDC=$(@D)/views.sdc RCX_RULES=$(RCX_RULES) CORNER=slow $(call layout_stage,flow/abstract.tcl,abstract_slow)
$(BUILD)/%/abstract_slow.lib $(BUILD)/%/abstract_typ.lib $(BUILD)/%/abstract_fast.lib: $(BUILD)/%/abstract.lef
	@test -f $@

# hand-off views of the top: the abstract from its routed layout, and a timing model for each mode and
# corner, each in a session of its own on both levels flat with the sign-off parasitics. The checks of inputs
# bounded without clock latency are then taken from a model of the same session with ideal clocks.
HANDOFF_SESSION = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)
$(HANDOFF)/rbf_top/abstract_%.lib: scripts/top_model.tcl scripts/flat_design.tcl scripts/model_splice.py
	grep -v set_driving_cell $(TOP_SDC_$(word 1,$(subst _, ,$*))) > $(HANDOFF_LOGS)/rbf_top/views_$*.sdc
	$(call port_env,$*) FLAT_SDC=$(HANDOFF_LOGS)/rbf_top/views_$*.sdc FLAT_MODEL=$(HANDOFF_LOGS)/rbf_top/abstract_$*_propagated.lib \
	    IDEAL_MODEL=$(HANDOFF_LOGS)/rbf_top/abstract_$*_ideal.lib IDEAL_BOUNDED=$(HANDOFF_LOGS)/rbf_top/abstract_$*_bounded.tsv \
	    $(HANDOFF_SESSION) scripts/top_model.tcl > $(HANDOFF_LOGS)/rbf_top/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/rbf_top/model_$*.log; exit 1; }
	@grep "^top_model:" $(HANDOFF_LOGS)/rbf_top/model_$*.log
	python3 scripts/model_splice.py $(HANDOFF_LOGS)/rbf_top/abstract_$*_propagated.lib \
	    --ideal $(HANDOFF_LOGS)/rbf_top/abstract_$*_ideal.lib --bounded $(HANDOFF_LOGS)/rbf_top/abstract_$*_bounded.tsv -o $@.new
	@mv $@.new $@
$(HANDOFF)/rbf_top/abstract.lef: flow/abstract_top.tcl
	LEVEL=rbf_top BUILD_DIR=$(TOP_DIR) BLOCK_LEFS="$(BLOCK_LEFS_rbf_top)" BLOCK_LIBS="$(BLOCK_LIBS_rbf_top)" \
	    THREADS=$(CHECK_THREADS) VIEW_LEF=$@ $(HANDOFF_SESSION) flow/abstract_top.tcl > $(HANDOFF_LOGS)/rbf_top/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/rbf_top/abstract.log; exit 1; }

# the partition's timing views of a sign-off run, one for each mode and corner (VIEWS/RUN/abstract_MODE_CORNER.lib),
# each written in a session of its own from the routed partition, the run's parasitics of the corner and its
# constraints of the mode without driving cells; the checks of inputs bounded without clock latency come from a
# model of the same session with ideal clocks
view_part = $(word $(1),$(subst _, ,$(2)))
define partition_views
$(VIEWS)/$(1)/abstract_%.lib: $(VIEWS)/$(1)/provenance.txt scripts/partition_model.tcl scripts/model_splice.py
	@mkdir -p $(VIEWS)/$(1)/model
	MODEL_MODE=$$(call view_part,1,$$*) MODEL_CORNER=$$(call view_part,2,$$*) MODEL_LIBS="$$(LIBS_$$(call view_part,2,$$*))" \
	    MODEL_DB=$(PARTITION_DIR)/final.odb MODEL_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$$(SIGNOFF_CORNER_$$(call view_part,2,$$*)).spef \
	    MODEL_SDC=$(VIEWS)/$(1)/$$(call view_part,1,$$*).sdc MODEL_VIEW=$(VIEWS)/$(1)/model/$$*_propagated.lib \
	    IDEAL_MODEL=$(VIEWS)/$(1)/model/$$*_ideal.lib IDEAL_BOUNDED=$(VIEWS)/$(1)/model/$$*_bounded.tsv \
	    $$(HANDOFF_SESSION) scripts/partition_model.tcl > $(VIEWS)/$(1)/model/$$*.log 2>&1 \
	    || { tail -20 $(VIEWS)/$(1)/model/$$*.log; exit 1; }
	@grep "^partition_model:" $(VIEWS)/$(1)/model/$$*.log
	python3 scripts/model_splice.py $(VIEWS)/$(1)/model/$$*_propagated.lib --ideal $(VIEWS)/$(1)/model/$$*_ideal.lib \
	    --bounded $(VIEWS)/$(1)/model/$$*_bounded.tsv --library-name rbf_lanes_$$* -o $$@.new
	@mv $$@.new $$@

# every arc of each view against the partition's own timing with the same parasitics and constraints, one session
# for each side, mode and corner (arcs_own_MODE_CORNER.tsv, arcs_view_MODE_CORNER.tsv)
$(VIEWS)/$(1)/arcs_own_%.tsv: $(VIEWS)/$(1)/provenance.txt scripts/view_arcs.tcl
	ARCS_DESIGN=own ARCS_MODE=$$(call view_part,1,$$*) ARCS_CORNER=$$(call view_part,2,$$*) \
	    ARCS_LIBS="$$(LIBS_$$(call view_part,2,$$*))" ARCS_DB=$(PARTITION_DIR)/final.odb \
	    ARCS_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$$(SIGNOFF_CORNER_$$(call view_part,2,$$*)).spef \
	    ARCS_SDC=$(VIEWS)/$(1)/$$(call view_part,1,$$*).sdc ARCS_FIGURES=$$@ \
	    $$(HANDOFF_SESSION) scripts/view_arcs.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
	@grep "^view_arcs:" $$(@:.tsv=.log)
$(VIEWS)/$(1)/arcs_view_%.tsv: $(VIEWS)/$(1)/abstract_%.lib scripts/view_arcs.tcl
	ARCS_DESIGN=view ARCS_MODE=$$(call view_part,1,$$*) ARCS_CORNER=$$(call view_part,2,$$*) \
	    ARCS_LIBS="$$(LIBS_$$(call view_part,2,$$*))" ARCS_VIEW=$$< ARCS_NETLIST=$(PARTITION_DIR)/final.v \
	    ARCS_SDC=$(VIEWS)/$(1)/$$(call view_part,1,$$*).sdc ARCS_FIGURES=$$@ \
	    $$(HANDOFF_SESSION) scripts/view_arcs.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
	@grep "^view_arcs:" $$(@:.tsv=.log)
endef
$(foreach run,$(VIEW_RUNS),$(eval $(call partition_views,$(run))))
# standalone constraints of each level, mode and corner, with the mean-arrival references resolved on
# the routed layout; the top's are those that the top's own timing picks, which its checks read
$(HANDOFF)/%.sdc: scripts/standalone_sdc.tcl
	SDC_LIBS="$(call handoff_libs,$(*D),$(call name_part,3,$*))" \
	    SDC_DB=$(if $(filter rbf_top,$(*D)),$(TOP_DIR),$(PARTITION_DIR))/final.odb \
	    SDC_SPEF=$(call handoff_spef,$(*D),$(call name_part,3,$*)) \
	    SDC_SOURCE=$(if $(filter rbf_top,$(*D)),$(TOP_SDC_$(call name_part,2,$*)),$(PARTITION_SDC_$(call name_part,2,$*))) SDC_SIGNOFF=$(SIGNOFF_SDC) \
	    SDC_MODE=$(call name_part,2,$*) SDC_REFERENCE=$(if $(filter rbf_top,$(*D)),$(REFERENCE_DIR)/$(call name_part,2,$*)-$(call name_part,3,$*).ref) \
	    SDC_CORNER=$(call name_part,3,$*) SDC_OUT=$@ $(HANDOFF_SESSION) scripts/standalone_sdc.tcl \
	    > $(HANDOFF_LOGS)/$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$*.log; exit 1; }
	@grep "^standalone_sdc:" $(HANDOFF_LOGS)/$*.log

# timing of every port but the clocks on the flat layout and on the top's timing model, one session for
# each design, mode and corner (port_flat_MODE_CORNER.tsv)
port_env = $(call flat_env,$(word 1,$(subst _, ,$(1))),$(word 2,$(subst _, ,$(1))))
$(HANDOFF_LOGS)/rbf_top/port_flat_%.tsv: scripts/port_timing.tcl scripts/flat_design.tcl
	$(call port_env,$*) PORT_DESIGN=flat PORT_FIGURES=$@ \
	    $(HANDOFF_SESSION) scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(HANDOFF_LOGS)/rbf_top/port_model_%.tsv: $(HANDOFF)/rbf_top/abstract_%.lib scripts/port_timing.tcl
	$(call port_env,$*) PORT_DESIGN=model PORT_MODEL=$< PORT_FIGURES=$@ \
	    $(HANDOFF_SESSION) scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# The checker refuses a path through a symbolic link, so each job runs in its own real folder. Its budget ends the
# search with exit 2, and the time-out only stops a checker that hangs. A job passes on exit 0 and a report
# that gives EQUIVALENT with no point open and no cell dropped but fill and decap cells.
EQ_BUDGET ?= 900
EQ_LIBS = $(LIBS_slow)
EQ_DROPPED_CELLS := sg13g2_(fill|decap)_
eq_dropped = $$(grep -c -E '^ *$(EQ_DROPPED_CELLS)' $(1))
define eq_run
	cd $$(realpath $(1)) && timeout $$(($(EQ_BUDGET) + 300)) $(EQCHECK) --config job.yaml > eq.log 2>&1 \
	    || { status=$$?; tail -20 eq.log; echo "$(2): FAIL, exit $$status of the checker"; exit 1; }
	@grep -h "Verdict: EQUIVALENT" $(1)/eq.log
	python3 tools/eq_figures.py $(1)/eqcheck_report.json --name $(2) \
	    --dropped $(call eq_dropped,$(1)/in/$(3)) $(call eq_dropped,$(1)/in/$(4)) > $(1)/figures.txt \
	    || { cat $(1)/figures.txt; echo "$(2): FAIL"; exit 1; }
	@cat $(1)/figures.txt
	@cp $(1)/figures.txt $(1)/equivalent
endef
comma := ,
space := $(subst ,, )
eq_liberty = echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"

# equivalence of the partition's global-placement netlist with its RTL, with the control rule on; the scan
# outputs are taken off both sides, since the RTL ties them low and the netlist drives them from the chains.
# eqcheck judges the reset synchronizer by its wiring, scan data pins included, and does not apply scan_en: 0
# there. A stitch that feeds the scan data pin of u_reset_sync.second from a flop on a lane clock leaves the core
# reset undecided, and the proof then runs out of time.
# CI runs the job on its own build and make signoff on the build that it signs off.
EQ_DIR := $(BUILD)/eq/rbf_lanes
EQ_NETLIST ?= $(BUILD)/rbf_lanes/3_global.v
$(BUILD)/%/3_global.v: $(BUILD)/%/3_global.odb
	@test -f $@
$(EQ_DIR).sha: $(EQ_NETLIST) $(RTL_FILES) $(EQ_LIBS) tools/flow.mk tools/eq_figures.py FORCE
	$(hash_inputs)
$(EQ_DIR)/equivalent: $(EQ_DIR).sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top rbf_lanes $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	grep -v -E '^ *(scan_out,|output \[1:0\] scan_out;|assign scan_out\[)' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@test $$(grep -c scan_out $(EQ_DIR)/in/net.v) -eq 0 || { echo "eq: scan_out left in the netlist copy"; exit 1; }
	cp -r $(BUILD)/rbf_lanes/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rbf_lanes'"; \
	  echo "verilog_design2_top: 'rbf_lanes'"; \
	  $(eq_liberty); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: on"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "threads: $(THREADS)"; } > $(EQ_DIR)/job.yaml
	$(call eq_run,$(EQ_DIR),eq-placed,ref.v,net.v)

# equivalence of the routed partition with the same global-placement netlist, register by register and with every
# pin of each flop, clock gate and SRAM compared. Both copies keep the scan outputs, and scan_en and test_mode are
# free, so the chains, the scan enable tree, the reset bypass and the test enables of the clock gates are proved
# too. Together with the job above this carries the proof against the RTL to the routed netlist.
EQ_ROUTED_DIR := $(BUILD)/eq/rbf_lanes_routed
EQ_ROUTED_NETLIST ?= $(PARTITION_DIR)/final.v
$(EQ_ROUTED_DIR).sha: $(EQ_NETLIST) $(EQ_ROUTED_NETLIST) $(EQ_LIBS) tools/flow.mk tools/eq_figures.py FORCE
	$(hash_inputs)
$(EQ_ROUTED_DIR)/equivalent: $(EQ_ROUTED_DIR).sha
	rm -rf $(EQ_ROUTED_DIR) && mkdir -p $(EQ_ROUTED_DIR)/in
	cp $(EQ_NETLIST) $(EQ_ROUTED_DIR)/in/placed.v
	cp $(EQ_ROUTED_NETLIST) $(EQ_ROUTED_DIR)/in/routed.v
	@for netlist in placed routed; do grep -q -E '^ *output \[1:0\] scan_out;' $(EQ_ROUTED_DIR)/in/$$netlist.v \
	    || { echo "eq-routed: no scan_out port in the $$netlist netlist"; exit 1; }; done
	{ echo "input_paths: ['in/placed.v', 'in/routed.v']"; \
	  echo "verilog_design1_top: 'rbf_lanes'"; \
	  echo "verilog_design2_top: 'rbf_lanes'"; \
	  $(eq_liberty); \
	  echo "registers: paired"; \
	  echo "clock: ['clk_core']"; \
	  echo "control_rule: on"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "threads: $(THREADS)"; } > $(EQ_ROUTED_DIR)/job.yaml
	$(call eq_run,$(EQ_ROUTED_DIR),eq-routed,placed.v,routed.v)

# both proofs of the partition, each run before the verdict
.PHONY: eq-partition
eq-partition:
	@status=0; for proof in $(EQ_DIR) $(EQ_ROUTED_DIR); do \
	    $(MAKE) --no-print-directory $$proof/equivalent || status=1; done; \
	    [ $$status -eq 0 ] || { echo "eq-partition: FAIL"; exit 1; }
	@cat $(EQ_DIR)/equivalent $(EQ_ROUTED_DIR)/equivalent
	@echo "eq-partition: PASS"

# equivalence of the routed top with its RTL, the partitions and the table SRAMs compared at their pins
# Both clocks are listed, so the control rule is off. Glitches on clocks and clears, and the crossings between
# clk_core and clk_reg, are then left to timing and to sign-off's crossing check. The scan outputs are taken off
# both sides as in the partition's job; in the netlist copy the port becomes a wire that nothing reads.
EQ_TOP_DIR := $(BUILD)/eq/rbf_top
EQ_TOP_NETLIST ?= $(TOP_DIR)/final.v
EQ_TOP_RTL ?= $(RTL_DIR)
EQ_TOP_RTL_FILES = $(patsubst rtl/%,$(EQ_TOP_RTL)/%,$(RTL_FILES))
EQ_TOP_BUDGET ?= 1200
.PHONY: eq-top
eq-top: $(EQ_TOP_DIR)/equivalent
$(EQ_TOP_DIR).sha: $(EQ_TOP_NETLIST) $(EQ_TOP_RTL_FILES) tools/flow.mk tools/eq_figures.py FORCE
	$(hash_inputs)
$(EQ_TOP_DIR)/equivalent: $(EQ_TOP_DIR).sha
	rm -rf $(EQ_TOP_DIR) && mkdir -p $(EQ_TOP_DIR)/in
	$(GATESYN) ref --top rbf_top $(addprefix --lib ,$(EQ_LIBS)) --blackbox rbf_lanes --remove-port scan_out \
	    -o $(EQ_TOP_DIR)/in/ref.v $(EQ_TOP_RTL_FILES) > $(EQ_TOP_DIR)/ref.log 2>&1 || { cat $(EQ_TOP_DIR)/ref.log; exit 1; }
	sed -E -z -e 's/,\n *scan_out\);/);/; s/\n *scan_out,\n/\n/' \
	    -e 's/\n( *)output (\[[0-9]+:0\] )?scan_out;/\n\1wire \2scan_out;/' $(EQ_TOP_NETLIST) > $(EQ_TOP_DIR)/in/net.v
	@! grep -q -E '^ *(output .*scan_out;|scan_out[,)])' $(EQ_TOP_DIR)/in/net.v \
	    && grep -q -E '^ *wire (\[[0-9]+:0\] )?scan_out;' $(EQ_TOP_DIR)/in/net.v \
	    || { echo "eq-top: scan_out was not taken off the netlist copy"; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rbf_top'"; \
	  echo "verilog_design2_top: 'rbf_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQ_TOP_BUDGET)"; \
	  echo "threads: $(CHECK_THREADS)"; } > $(EQ_TOP_DIR)/job.yaml
	cd $$(realpath $(EQ_TOP_DIR)) && $(EQCHECK) --config job.yaml > eq.log 2>&1 \
	    || { status=$$?; tail -20 eq.log; echo "eq-top: FAIL, exit $$status of the checker"; exit 1; }
	@grep "Verdict: EQUIVALENT" $(EQ_TOP_DIR)/eq.log
	python3 tools/eq_figures.py $(EQ_TOP_DIR)/eqcheck_report.json --name eq-top \
	    --dropped $(call eq_dropped,$(EQ_TOP_DIR)/in/ref.v) $(call eq_dropped,$(EQ_TOP_DIR)/in/net.v) > $(EQ_TOP_DIR)/figures.txt \
	    || { cat $(EQ_TOP_DIR)/figures.txt; echo "eq-top: FAIL"; exit 1; }
	@cat $(EQ_TOP_DIR)/figures.txt
	@cp $(EQ_TOP_DIR)/figures.txt $@

# the tools that the flow and CI need
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(OPENROAD) poppy signoff verilator yosys python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# The register that each port-budget reference of the top counts from, in each mode at each corner, as the
# top's own timing picks it (REFERENCE_DIR/MODE-CORNER.ref): every flat session and the views session of the
# view-against-flat check read it. It is written again by each make, and replaced only when its content changes.
$(REFERENCE_DIR)/%.ref: scripts/port_reference.tcl FORCE
	@mkdir -p $(@D)
	@REFERENCE_MODE=$(word 1,$(subst -, ,$*)) REFERENCE_CORNER=$(word 2,$(subst -, ,$*)) \
	    REFERENCE_SDC=$(TOP_SDC_$(word 1,$(subst -, ,$*))) REFERENCE_LIBS="$(LIBS_$(word 2,$(subst -, ,$*)))" \
	    REFERENCE_VIEWS=$(call top_view,$(word 2,$(subst -, ,$*))) REFERENCE_NETLIST=$(call flat_netlist,$(TOP_SIGNOFF)) \
	    REFERENCE_SPEF=$(call flat_spef,$(TOP_SIGNOFF),$(word 2,$(subst -, ,$*))) REFERENCE_OUT=$@.made \
	    $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/port_reference.tcl > $(@:.ref=.log) 2>&1 \
	    || { tail -5 $(@:.ref=.log); exit 1; }
	@grep "^port_reference:" $(@:.ref=.log)
	@if cmp -s $@.made $@; then rm -f $@.made; else mv $@.made $@; fi

# The reference seen refused on bad inputs (tests/cases/port_reference), each in a flat timing session of func at
# the slow corner: a reference file that names a partition's register, one written for another corner,
# constraints that name a partition's register, and an output budget raised past its slack. Each must fail with
# its own message, and the probes pass only then.
REFERENCE_PROBES = $(CHECKS)/reference_probes
REFERENCE_CASES := tests/cases/port_reference
reference_probe = $(call flat_env,func,slow) FLAT_REPORTS=$(REFERENCE_PROBES)/$(1) $(2) $(LAYPNR) -exit -no_splash \
    -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(REFERENCE_PROBES)/$(1).log 2>&1; \
    if [ $$? -ne 0 ] && grep -q -e '$(3)' $(REFERENCE_PROBES)/$(1).log; then \
        echo "port-reference-probes: $(1) refused: $$(grep -m1 -e '$(3)' $(REFERENCE_PROBES)/$(1).log)"; \
    else echo "port-reference-probes: FAIL $(1) was not refused"; status=1; fi;
.PHONY: port-reference-probes
port-reference-probes: $(REFERENCE_DIR)/func-slow.ref $(REFERENCE_DIR)/func-fast.ref
	@rm -rf $(REFERENCE_PROBES) && mkdir -p $(REFERENCE_PROBES)
	@sed -f $(REFERENCE_CASES)/partition_register_ref.sed $(REFERENCE_DIR)/func-slow.ref > $(REFERENCE_PROBES)/partition_register.ref
	@sed -f $(REFERENCE_CASES)/partition_register_sdc.sed $(TOP_SDC_func) > $(REFERENCE_PROBES)/partition_register.sdc
	@sed -f $(REFERENCE_CASES)/raised_budget_sdc.sed $(TOP_SDC_func) > $(REFERENCE_PROBES)/raised_budget.sdc
	@status=0; \
	$(call reference_probe,partition_register_ref,FLAT_REFERENCE=$(REFERENCE_PROBES)/partition_register.ref,a register of the partition u_lanes0) \
	$(call reference_probe,other_corner_ref,FLAT_REFERENCE=$(REFERENCE_DIR)/func-fast.ref,is not written for func slow) \
	$(call reference_probe,partition_register_sdc,FLAT_SDC=$(REFERENCE_PROBES)/partition_register.sdc,a register of the partition u_lanes0) \
	$(call reference_probe,raised_budget_sdc,FLAT_SDC=$(REFERENCE_PROBES)/raised_budget.sdc,setup clk_core output ports, worst slack -) \
	[ $$status -eq 0 ] && echo "port-reference-probes: PASS, 4 bad inputs refused"

# flat timing of both levels in each mode at each corner, and the flat clock report at each corner
flat_env = FLAT_LIBS="$(LIBS_$(2))" FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(TOP_SDC_$(1)) \
    FLAT_REFERENCE=$(REFERENCE_DIR)/$(1)-$(2).ref \
    FLAT_REPORTS=$(FLAT_DIR) TOP_NETLIST=$(call flat_netlist,$(TOP_SIGNOFF)) PARTITION_NETLIST=$(call flat_netlist,$(PARTITION_SIGNOFF)) \
    TOP_SPEF=$(call flat_spef,$(TOP_SIGNOFF),$(2)) PARTITION_SPEF=$(call flat_spef,$(PARTITION_SIGNOFF),$(2))
flat-timing-%: $(REFERENCE_DIR)/%.ref
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) $(LAYPNR) -exit -no_splash \
	    -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/timing_$*.log 2>&1; status=$$?; \
	    grep -E "^(reference_sdc|flat_design|flat_timing|Error)" $(FLAT_DIR)/timing_$*.log || tail -5 $(FLAT_DIR)/timing_$*.log; \
	    exit $$status
boundary-report-%: $(REFERENCE_DIR)/%.ref
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) $(LAYPNR) -exit -no_splash \
	    -threads $(CHECK_THREADS) scripts/boundary_report.tcl > $(FLAT_DIR)/boundary_$*.log 2>&1; status=$$?; \
	    grep -E "^(boundary_report|reference_sdc|flat_design|Error)" $(FLAT_DIR)/boundary_$*.log || tail -5 $(FLAT_DIR)/boundary_$*.log; \
	    exit $$status
# setup slack at the endpoints that a timing change had to close, against its margin
MARGIN_PINS ?= u_gen.geometry_data*/D
MARGIN_NS ?= 0.010
endpoint-margin: $(REFERENCE_DIR)/func-slow.ref
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,func,slow) MARGIN_PINS="$(MARGIN_PINS)" MARGIN_NS=$(MARGIN_NS) $(LAYPNR) -exit -no_splash \
	    -threads $(CHECK_THREADS) scripts/endpoint_margin.tcl > $(FLAT_DIR)/margin.log 2>&1; status=$$?; \
	    grep -E "^(endpoint_margin|reference_sdc|flat_design|Error)" $(FLAT_DIR)/margin.log || tail -5 $(FLAT_DIR)/margin.log; \
	    exit $$status
# the top's part of every partition port path against the partition's own budgets; every mode and
# corner is run before the verdict
PARTITION_BUDGET_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)-$(corner)))
.PHONY: partition-budget endpoint-margin
partition-budget:
	@status=0; for run in $(PARTITION_BUDGET_RUNS); do \
	    $(MAKE) --no-print-directory partition-budget-$$run || status=1; done; exit $$status
partition-budget-%: $(REFERENCE_DIR)/%.ref
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) \
	    PARTITION_SDC=$(PARTITION_SDC_$(firstword $(subst -, ,$*))) $(LAYPNR) -exit -no_splash \
	    -threads $(CHECK_THREADS) scripts/partition_budget.tcl > $(FLAT_DIR)/budget_$*.log 2>&1; status=$$?; \
	    grep -E "^(partition_budget|reference_sdc|flat_design|Error)" $(FLAT_DIR)/budget_$*.log || tail -5 $(FLAT_DIR)/budget_$*.log; \
	    exit $$status
clock-report-%: $(REFERENCE_DIR)/func-%.ref
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,func,$*) $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/clock_report.tcl \
	    > $(FLAT_DIR)/clock_$*.log 2>&1; status=$$?; \
	    sed -n '/^Flat clock report/,$$p' $(FLAT_DIR)/clock_$*.log | grep . || tail -5 $(FLAT_DIR)/clock_$*.log; \
	    exit $$status

# the top with the partition's views against flat timing at every partition pin but the clock, in both modes
# at each corner; both sessions count the top's port budgets from the top's own reference
# Every session runs before the verdict, and a table that a session did not finish fails it. A view that
# serves both modes is named by CORNER alone.
PARTITION_VIEWS ?= build/views/$(PARTITION_SIGNOFF)/abstract_MODE_CORNER.lib
VIEW_FLAT_DIR = $(FLAT_DIR)/view_flat
VIEW_FLAT_CASES := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)-$(corner)))
partition_view = $(subst CORNER,$(2),$(subst MODE,$(1),$(PARTITION_VIEWS)))
view_flat_tables = $(foreach case,$(VIEW_FLAT_CASES),--table $(subst -, ,$(case)) \
    $(VIEW_FLAT_DIR)/pins_flat-$(case).tsv $(VIEW_FLAT_DIR)/pins_views-$(case).tsv)
.PHONY: view-flat
view-flat:
	@mkdir -p $(VIEW_FLAT_DIR)
	@status=0; for case in $(VIEW_FLAT_CASES); do \
	    $(MAKE) --no-print-directory $(REFERENCE_DIR)/$$case.ref || status=1; \
	    $(MAKE) --no-print-directory view-flat-views-$$case || status=1; \
	    $(MAKE) --no-print-directory view-flat-flat-$$case || status=1; done; \
	    python3 scripts/view_compare.py --grade $(TOP_SIGNOFF) $(view_flat_tables) --tolerance-ps 20 \
	        --pins $(VIEW_FLAT_DIR)/view_flat_pins.tsv > $(VIEW_FLAT_DIR)/view_flat.log; compare=$$?; \
	    cat $(VIEW_FLAT_DIR)/view_flat.log; [ $$status -eq 0 ] && [ $$compare -eq 0 ]
view_flat_word = $(word $(1),$(subst -, ,$(2)))
view-flat-%:
	@mkdir -p $(VIEW_FLAT_DIR)
	@rm -f $(VIEW_FLAT_DIR)/pins_$*.tsv $(VIEW_FLAT_DIR)/pins_$*.tsv.new
	@start=$$(date +%s); $(call flat_env,$(call view_flat_word,2,$*),$(call view_flat_word,3,$*)) \
	    PIN_DESIGN=$(call view_flat_word,1,$*) PIN_FIGURES=$(VIEW_FLAT_DIR)/pins_$*.tsv \
	    PIN_VIEW=$(call partition_view,$(call view_flat_word,2,$*),$(call view_flat_word,3,$*)) \
	    $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS) scripts/pin_timing.tcl > $(VIEW_FLAT_DIR)/pins_$*.log 2>&1; \
	    status=$$?; grep -E "^(pin_timing|reference_sdc|flat_design|Error)" $(VIEW_FLAT_DIR)/pins_$*.log || tail -5 $(VIEW_FLAT_DIR)/pins_$*.log; \
	    echo "pin_timing: $* took $$(( $$(date +%s) - start )) s"; exit $$status

# four-state simulation of the top's RTL through reset
POPPY ?= poppy
reset-x:
	@mkdir -p $(RESET_X_DIR)
	python3 scripts/cell_models.py --clock-gate $(RESET_X_DIR)/clock_gate.v
	$(POPPY) sim $(RESET_X_RTL) $(TABLE_RING_MODELS) $(RESET_X_DIR)/clock_gate.v tb/rbf_reset_x_tb.sv \
	    --top rbf_reset_x_tb --seed 1 --threads $(CHECK_THREADS) -nospecify > $(RESET_X_DIR)/sim.log 2>&1 \
	    || { grep -E "ERROR|FATAL|error" $(RESET_X_DIR)/sim.log | head -20; exit 1; }
	@grep "^reset_x:" $(RESET_X_DIR)/sim.log

