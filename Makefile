# kit views
# The cells and the technology are read from the flow's platform, whose via rules and cell revision
# are the ones that sign-off reads; the SRAMs come from the kit.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export RING_MASTER := RM_IHPSG13_2P_512x16_c2_bm_bist
export TABLE_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(RING_MASTER).lef $(KIT)/sg13g2_sram/lef/$(TABLE_MASTER).lef
macro_libs = $(foreach master,$(RING_MASTER) $(TABLE_MASTER),$(KIT)/sg13g2_sram/lib/$(master)_$(1).lib)
export LIBS_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call macro_libs,slow_1p08V_125C)
export LIBS_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,typ_1p20V_25C)
export LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_libs,fast_1p32V_m55C)
export RC_SETTINGS := $(PLATFORM)/setRC.tcl
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
GDS_MAP := $(PLATFORM)/sg13g2.map
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(RING_MASTER).gds $(KIT)/sg13g2_sram/gds/$(TABLE_MASTER).gds
# the SRAM layouts hold empty placeholder cells of the bit kit
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE ?= python3

export THREADS ?= 8
RTL_DIR ?= rtl
export RTL_FILES := $(RTL_DIR)/rbf_pkg.sv $(filter-out $(RTL_DIR)/rbf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

BUILD := build/flow
HANDOFF := build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
LEVELS := rbf_lanes rbf_top
# the top that sign-off, the own checks and the hand-off read: its layout folder, which takes the top's clock
# tree and holds the 133 MHz grade (flow/grade_closure.tcl), and its sign-off run
TOP_DIR ?= $(BUILD)/rbf_top_140
# the partition's final layout folder, which takes the partition's clock tree and holds the 133 MHz grade
# (flow/grade_closure.tcl); the stages up to the tree stay in $(BUILD)/rbf_lanes
PARTITION_DIR ?= $(BUILD)/rbf_lanes_150
TOP_SIGNOFF ?= rbf_top
PARTITION_SIGNOFF ?= rbf_lanes
# the constraints that the own checks read, by mode; the 133 MHz grade gives its own for func
TOP_SDC_func ?= constraints/rbf_top.func.sdc
TOP_SDC_shift ?= constraints/rbf_top.shift.sdc
PARTITION_SDC_func ?= constraints/rbf_lanes.func.sdc
PARTITION_SDC_shift ?= constraints/rbf_lanes.shift.sdc
# sign-off runs, and the partition's timing views of each partition run (VIEWS/RUN/abstract_MODE_CORNER.lib)
SIGNOFF_OUT := build/signoff
VIEWS := build/views
VIEW_RUNS := rbf_lanes rbf_lanes_133
# the own checks' folder, and in it the register that each port-budget reference of the top counts from
CHECKS := build/checks
REFERENCE_DIR = $(CHECKS)/reference
# the partition's view at a corner that the top's sign-off reads, in both modes
top_view = $(VIEWS)/$(PARTITION_SIGNOFF)/abstract_func_$(1).lib

include tools/flow.mk

.PHONY: synth floorplan place route gds views signoff images ci-flow
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) route-$(level) gds-$(level) signoff-$(level))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
views: $(PARTITION_DIR)/abstract.lef
# both levels rebuilt from synthesis to GDS, sign-off of the partition and the top at 120 MHz and at 133 MHz, two
# runs at a time, with the partition's views of each grade written between them, and the project's own checks at
# both grades
signoff:
	$(MAKE) gds-rbf_lanes $(TOP_DIR)/final.gds
	$(MAKE) -j 2 signoff-rbf_top signoff-rbf_top_133
	$(MAKE) own-checks
	$(MAKE) own-checks-133
images: $(foreach level,$(LEVELS),runs/img/$(level)_placed.png runs/img/$(level)_routed.png runs/img/$(level)_congestion.png)

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_detail.floorplan_check))
route-rbf_lanes: $(PARTITION_DIR)/final.def
route-rbf_top: $(TOP_DIR)/final.def
gds-rbf_lanes: $(PARTITION_DIR)/final.gds
gds-rbf_top: $(TOP_DIR)/final.gds

# the top is floorplanned around the routed partition's abstract, and timed with its budget views
PARTITION_CORNERS := slow typ fast
$(BUILD)/rbf_top/1_floorplan.sha: $(PARTITION_DIR)/abstract.lef \
    $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_DIR)/budget_$(corner).lib)
$(PARTITION_DIR)/budget_%.lib: $(PARTITION_DIR)/abstract_%.lib constraints/rbf_lanes.func.sdc scripts/budget_view.py
	python3 scripts/budget_view.py $< --constraints constraints/rbf_lanes.func.sdc -o $@

# CI: the partition through global placement, with its checks, and the floorplan check of the top
ci-flow: $(BUILD)/rbf_lanes/3_global.checked $(BUILD)/rbf_lanes/3_global.floorplan_check $(BUILD)/rbf_top/3_global.floorplan_check

# floorplan and scan targets of a placed level; the top's pin order is also held to the pin tables
# of the integration notes
CHECK_LEFS = $(CELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS_$(*D))
PIN_EDGES := south north
PIN_TABLES := $(foreach edge,$(PIN_EDGES),doc/pins_$(edge).rst)
$(BUILD)/%.floorplan_check: $(BUILD)/%.odb scripts/floorplan_check.py $(PIN_TABLES) $(RTL_DIR)/rbf_pkg.sv
	python3 scripts/floorplan_check.py --settings flow/$(*D).tcl --floorplan $(@D)/1_floorplan.def \
	    --placed $(BUILD)/$*.def $(addprefix --lef ,$(CHECK_LEFS)) \
	    $(if $(filter rbf_top,$(*D)),$(addprefix --pin-table ,$(PIN_TABLES)) --revision-package $(RTL_DIR)/rbf_pkg.sv) > $@.log || { cat $@.log; exit 1; }
	@cat $@.log
	@mv $@.log $@

# pictures of the placed and the routed levels
runs/img/%_placed.png: $(BUILD)/%/4_detail.odb scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	    IMAGE_DEF=$(BUILD)/$*/4_detail.def IMAGE_FILE=$(abspath $(BUILD))/$*/placed.png IMAGE_WIDTH=600 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $(BUILD)/$*/placed.png -colors 32 PNG8:$@
runs/img/%_routed.png: $(BUILD)/%/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	    IMAGE_DEF=$(BUILD)/$*/final.def IMAGE_FILE=$(abspath $(BUILD))/$*/routed.png IMAGE_WIDTH=600 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/$*/image_routed.log 2>&1
	convert $(BUILD)/$*/routed.png -colors 32 PNG8:$@

# use of the tracks at global route
runs/img/%_congestion.png: $(BUILD)/%/6_groute.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(BUILD)/$*/5_repair.def --segments $(BUILD)/$*/6_groute.segments \
	    --settings flow/$*.tcl $(addprefix --lef ,$(MACRO_LEFS) $(BLOCK_LEFS_$*)) --out $@

# the routed pictures and track use of both levels from their final folders
runs/img/rbf_lanes_routed.png: $(PARTITION_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime BLOCK_LEFS="" \
	    IMAGE_DEF=$(PARTITION_DIR)/final.def IMAGE_FILE=$(abspath $(PARTITION_DIR))/routed.png IMAGE_WIDTH=600 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(PARTITION_DIR)/image_routed.log 2>&1
	convert $(PARTITION_DIR)/routed.png -colors 32 PNG8:$@
runs/img/rbf_lanes_congestion.png: $(PARTITION_DIR)/6_groute.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(PARTITION_DIR)/5_repair.def --segments $(PARTITION_DIR)/6_groute.segments \
	    --settings flow/rbf_lanes.tcl $(addprefix --lef ,$(MACRO_LEFS)) --out $@
runs/img/rbf_top_routed.png: $(TOP_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime BLOCK_LEFS="$(BLOCK_LEFS_rbf_top)" \
	    IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_FILE=$(abspath $(TOP_DIR))/routed.png IMAGE_WIDTH=600 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(TOP_DIR)/image_routed.log 2>&1
	convert $(TOP_DIR)/routed.png -colors 32 PNG8:$@
runs/img/rbf_top_congestion.png: $(TOP_DIR)/6_groute.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(TOP_DIR)/5_repair.def --segments $(TOP_DIR)/6_groute.segments \
	    --settings flow/rbf_top.tcl $(addprefix --lef ,$(MACRO_LEFS) $(BLOCK_LEFS_rbf_top)) --out $@

# GDS of a routed level, with the kit's cells and SRAMs and the partitions' own layouts merged in
BLOCK_GDS_rbf_top = $(PARTITION_DIR)/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $< --map $(GDS_MAP) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS_$*)) \
	    $(addprefix --gds ,$(BLOCK_GDS_$*) $(CELL_GDS) $(MACRO_GDS)) --allow-empty '$(GDS_EMPTY)' --out $@.new
	mv $@.new $@
$(BUILD)/rbf_top/final.gds $(TOP_DIR)/final.gds: $(PARTITION_DIR)/final.gds
BLOCK_GDS_rbf_top_140 = $(BLOCK_GDS_rbf_top)

# full sign-off of each level, the partition first
signoff-rbf_lanes: $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/abstract.lef
	signoff run signoff/rbf_lanes.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rbf_lanes
signoff-rbf_top: $(TOP_DIR)/final.gds signoff-rbf_lanes
	$(MAKE) --no-print-directory views-rbf_lanes
	signoff run signoff/rbf_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rbf_top

# CI: the test command of the README
CI := build/ci
.PHONY: ci ci-function ci-equivalence ci-early ci-133
ci: tools-check
	python3 model/test_model.py
	$(MAKE) ci-function
	$(MAKE) bench-sizes
	$(MAKE) bench-partition
	$(MAKE) bench-repair bench-table-reset
	$(MAKE) ci-flow
	$(MAKE) ci-equivalence
	$(MAKE) ci-early
	$(MAKE) ci-133

ci-function:
	signoff run signoff/rbf_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/rbf_top.function
	signoff run signoff/rbf_lanes.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/rbf_lanes.function

ci-equivalence: $(EQ_DIR)/equivalent

# the 133 MHz grade: both levels' benches at 7.5 ns
ci-133:
	signoff run signoff/rbf_top_133.toml --only lock,design,bench -j $(THREADS) --out $(CI)/rbf_top_133.function
	signoff run signoff/rbf_lanes_133.toml --only lock,design,bench -j $(THREADS) --out $(CI)/rbf_lanes_133.function

# The top is judged after global placement, where its scan flops are in: the scan_en bounds of shift
# match no path in the synthesized netlist.
# CI has no partition sign-off, so the top takes the layout flow's views of the routed partition.
CI_VIEWS := $(CI)/partition_views
ci-early: $(BUILD)/rbf_lanes/3_global.odb $(BUILD)/rbf_top/3_global.odb $(foreach corner,slow typ fast,$(PARTITION_DIR)/abstract_$(corner).lib)
	signoff run signoff/rbf_lanes.toml --early $(BUILD)/rbf_lanes/3_global.def --out $(CI)/rbf_lanes.early
	@mkdir -p $(CI_VIEWS)
	for corner in slow typ fast; do cp $(PARTITION_DIR)/abstract_$$corner.lib $(CI_VIEWS)/abstract_func_$$corner.lib; done
	signoff run signoff/rbf_top.toml --early $(BUILD)/rbf_top/3_global.def -D views=$(CI_VIEWS) --out $(CI)/rbf_top.early

# the bench at 1 and 3 lanes a group
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog
BENCH_MODELS = $(SRAM_MODELS)/$(RING_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/$(TABLE_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
.PHONY: bench-sizes
bench-sizes: build/bench/lanes1.pass build/bench/lanes3.pass
build/bench/lanes%.pass: $(RTL_FILES) tb/rbf_tb.sv
	rm -rf build/bench/lanes$* && mkdir -p build/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal +define+RBF_LANES_PER_GROUP=$* --top-module rbf_tb \
	    -Mdir build/bench/lanes$* $(RTL_FILES) $(BENCH_MODELS) tb/rbf_tb.sv > build/bench/lanes$*.build.log 2>&1 \
	    || { tail -20 build/bench/lanes$*.build.log; exit 1; }
	build/bench/lanes$*/Vrbf_tb +test=size$* +period_ns=8.333 > build/bench/lanes$*.log 2>&1 || true
	@grep -x "BENCH PASS" build/bench/lanes$*.log && ! grep -q "BENCH FAIL" build/bench/lanes$*.log || { tail -5 build/bench/lanes$*.log; exit 1; }
	@touch $@

# the partition alone at its pins, with updates in the cycles of their slots' swaps (design review G7)
PARTITION_RUNS := update_swap
.PHONY: bench-partition
bench-partition: $(foreach run,$(PARTITION_RUNS),build/bench/partition.$(run).pass)
build/bench/partition/Vrbf_lanes_tb: $(RTL_FILES) tb/rbf_lanes_tb.sv
	rm -rf build/bench/partition && mkdir -p build/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module rbf_lanes_tb -Mdir build/bench/partition \
	    $(RTL_FILES) $(BENCH_MODELS) tb/rbf_lanes_tb.sv > build/bench/partition.build.log 2>&1 \
	    || { tail -20 build/bench/partition.build.log; exit 1; }
build/bench/partition.%.pass: build/bench/partition/Vrbf_lanes_tb tests/cases/%/cycles.hex tests/cases/%/info.hex
	rm -f $@
	build/bench/partition/Vrbf_lanes_tb +test=$* +period_ns=8.333 > build/bench/partition.$*.log 2>&1 || true
	@grep -x "BENCH PASS" build/bench/partition.$*.log && ! grep -q "BENCH FAIL" build/bench/partition.$*.log || { tail -5 build/bench/partition.$*.log; exit 1; }
	@touch $@

# the ready count, the window rule and the stops that a realignment shortens at 2 and 3 lanes a group, and the
# macro pins through a core reset asserted between two clock edges, whose bench reads the pins inside the design
REPAIR_RUNS_2 := fill runup stopcut
REPAIR_RUNS_3 := fill3 runup3 stopcut3
.PHONY: bench-repair bench-table-reset
bench-repair: $(foreach run,$(REPAIR_RUNS_2) $(REPAIR_RUNS_3),build/bench/repair.$(run).pass)
build/bench/repair%/Vrbf_tb: $(RTL_FILES) tb/rbf_tb.sv
	rm -rf build/bench/repair$* && mkdir -p build/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal +define+RBF_LANES_PER_GROUP=$* --top-module rbf_tb \
	    -Mdir build/bench/repair$* $(RTL_FILES) $(BENCH_MODELS) tb/rbf_tb.sv > build/bench/repair$*.build.log 2>&1 \
	    || { tail -20 build/bench/repair$*.build.log; exit 1; }
define repair_run
	rm -f $@
	$< +test=$* +period_ns=8.333 > build/bench/repair.$*.log 2>&1 || true
	@grep -x "BENCH PASS" build/bench/repair.$*.log && ! grep -q "BENCH FAIL" build/bench/repair.$*.log || { tail -5 build/bench/repair.$*.log; exit 1; }
	@touch $@
endef
$(REPAIR_RUNS_2:%=build/bench/repair.%.pass): build/bench/repair.%.pass: build/bench/repair2/Vrbf_tb tests/cases/%/cycles.hex
	$(repair_run)
$(REPAIR_RUNS_3:%=build/bench/repair.%.pass): build/bench/repair.%.pass: build/bench/repair3/Vrbf_tb tests/cases/%/cycles.hex
	$(repair_run)
bench-table-reset: build/bench/table_reset.pass
build/bench/table_reset.pass: $(RTL_FILES) tb/rbf_table_reset_tb.sv
	rm -rf build/bench/table_reset && mkdir -p build/bench
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module rbf_table_reset_tb -Mdir build/bench/table_reset \
	    $(RTL_FILES) $(BENCH_MODELS) tb/rbf_table_reset_tb.sv > build/bench/table_reset.build.log 2>&1 \
	    || { tail -20 build/bench/table_reset.build.log; exit 1; }
	build/bench/table_reset/Vrbf_table_reset_tb +period_ns=8.333 > build/bench/table_reset.log 2>&1 || true
	@grep -x "BENCH PASS" build/bench/table_reset.log && ! grep -q "BENCH FAIL" build/bench/table_reset.log || { tail -5 build/bench/table_reset.log; exit 1; }
	@touch $@

# the project's own sign-off checks, on the netlists and parasitics that sign-off wrote for each level
CHECK_THREADS := 4
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
FLAT_NETLIST ?= $(SIGNOFF_OUT)/LEVEL/layout/final.v
FLAT_SPEF ?= $(SIGNOFF_OUT)/LEVEL/parasitics/CORNER.spef
flat_netlist = $(subst LEVEL,$(1),$(FLAT_NETLIST))
flat_spef = $(subst CORNER,$(SIGNOFF_CORNER_$(2)),$(subst LEVEL,$(1),$(FLAT_SPEF)))
FLAT_DIR := $(CHECKS)/flat
RESET_X_DIR := $(CHECKS)/reset_x
RESET_X_RTL ?= $(RTL_FILES)
TABLE_RING_MODELS = $(SRAM_MODELS)/$(RING_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/$(TABLE_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

OWN_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner))) \
    boundary-report-func-slow boundary-report-func-fast clock-report-slow clock-report-fast \
    partition-budget scan-shift-rbf_lanes scan-shift-rbf_top scan-entry reset-x area-check clock-slew gate-distance \
    bench-partition bench-repair bench-table-reset eq-top eq-partition view-arcs-rbf_lanes view-flat port-reference-probes
.PHONY: own-checks reset-x area-check clock-slew gate-distance
own-checks:
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS) || { echo "own-checks: FAIL"; exit 1; }
	@echo "own-checks: PASS"

# the spare and revision cells of each level in its routed layout as the floorplan fixed them
OWN_CHECKS += spare-kept
.PHONY: spare-kept
spare-kept:
	@mkdir -p $(CHECKS)
	python3 scripts/floorplan_check.py --settings flow/rbf_lanes.tcl --floorplan $(BUILD)/rbf_lanes/1_floorplan.def \
	    --placed $(BUILD)/rbf_lanes/4_detail.def $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS)) \
	    --routed $(PARTITION_DIR)/final.def > $(CHECKS)/spare_kept_rbf_lanes.log || { cat $(CHECKS)/spare_kept_rbf_lanes.log; exit 1; }
	python3 scripts/floorplan_check.py --settings flow/rbf_top.tcl --floorplan $(BUILD)/rbf_top/1_floorplan.def \
	    --placed $(BUILD)/rbf_top/4_detail.def $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS_rbf_top)) \
	    --revision-package $(RTL_DIR)/rbf_pkg.sv $(addprefix --pin-table ,$(PIN_TABLES)) \
	    --routed $(TOP_DIR)/final.def > $(CHECKS)/spare_kept_rbf_top.log || { cat $(CHECKS)/spare_kept_rbf_top.log; exit 1; }
	@grep -h "spare cells kept" $(CHECKS)/spare_kept_rbf_lanes.log $(CHECKS)/spare_kept_rbf_top.log

.PHONY: signoff-rbf_lanes_133 signoff-rbf_top_133
signoff-rbf_lanes_133: $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/abstract.lef
	signoff run signoff/rbf_lanes_133.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rbf_lanes_133
signoff-rbf_top_133: $(TOP_DIR)/final.gds signoff-rbf_lanes_133
	$(MAKE) --no-print-directory views-rbf_lanes_133
	signoff run signoff/rbf_top_133.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rbf_top_133

# The partition's timing views of each partition run: tied to the run that the top's configuration of its grade
# names, written for each mode and corner from that run's parasitics, and checked arc by arc against the
# partition's own timing with the same parasitics and constraints, to 20 ps and 1% of pin capacitance.
VIEW_TOPS_rbf_lanes := signoff/rbf_top.toml
VIEW_TOPS_rbf_lanes_133 := signoff/rbf_top_133.toml
VIEW_CASES := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(mode)_$(corner)))
VIEW_TOLERANCE_PS := 20
VIEW_CAP_TOLERANCE := 0.01
# In func the top releases rst_core_n from its own reset register stage and times its removal at the partitions'
# reset synchronizers, so the views carry that check; the partition alone exempts it, its port being asynchronous.
VIEW_LEAVE_OUT := --leave-out func 'set_false_path -hold -from [get_ports rst_core_n]'
.PHONY: $(addprefix views-,$(VIEW_RUNS)) $(addprefix view-arcs-,$(VIEW_RUNS))
$(VIEWS)/%/provenance.txt: FORCE
	python3 scripts/view_provenance.py --run $(SIGNOFF_OUT)/$* --config signoff/$*.toml --odb $(PARTITION_DIR)/final.odb \
	    $(foreach corner,slow typ fast,--corner $(corner) $(SIGNOFF_CORNER_$(corner))) $(addprefix --top ,$(VIEW_TOPS_$*)) \
	    $(VIEW_LEAVE_OUT) --views $(VIEWS)/$*
$(addprefix views-,$(VIEW_RUNS)): views-%: $(VIEWS)/%/provenance.txt
	$(MAKE) --no-print-directory $(foreach case,$(VIEW_CASES),$(VIEWS)/$*/abstract_$(case).lib)
$(addprefix view-arcs-,$(VIEW_RUNS)): view-arcs-%: views-%
	$(MAKE) --no-print-directory $(VIEWS)/$*/arcs.log
	@cat $(VIEWS)/$*/arcs.log
arc_cases = $(foreach case,$(VIEW_CASES),--case $(subst _, ,$(case)) $(VIEWS)/$(1)/arcs_own_$(case).tsv \
    $(VIEWS)/$(1)/arcs_view_$(case).tsv)
$(VIEWS)/%/arcs.log: $(foreach case,$(VIEW_CASES),$(VIEWS)/%/arcs_own_$(case).tsv $(VIEWS)/%/arcs_view_$(case).tsv) \
    scripts/view_arcs.py
	python3 scripts/view_arcs.py $(call arc_cases,$*) --tolerance-ps $(VIEW_TOLERANCE_PS) \
	    --cap-tolerance $(VIEW_CAP_TOLERANCE) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# the own checks at 133 MHz: those whose figures follow the period
OWN_CHECKS_133 := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner))) \
    boundary-report-func-slow boundary-report-func-fast partition-budget endpoint-margin view-arcs-rbf_lanes_133 view-flat
CHECK_VARS_133 := TOP_SIGNOFF=rbf_top_133 PARTITION_SIGNOFF=rbf_lanes_133 \
    CHECKS=$(CHECKS)/rbf_top_133 TOP_SDC_func=constraints/rbf_top_133.func.sdc \
    PARTITION_SDC_func=constraints/rbf_lanes_133.func.sdc
.PHONY: own-checks-133
own-checks-133:
	@$(MAKE) -k --no-print-directory $(CHECK_VARS_133) $(OWN_CHECKS_133) || { echo "own-checks-133: FAIL"; exit 1; }
	@echo "own-checks-133: PASS"

# scan shift through every chain, the partition alone and then the whole top
scan-shift-%:
	python3 scripts/scan_shift.py --top $* $(addprefix --netlist ,$(call flat_netlist,$(if $(filter rbf_top,$*),$(TOP_SIGNOFF),$*)) \
	    $(if $(filter rbf_top,$*),$(call flat_netlist,rbf_lanes))) --liberty $(firstword $(LIBS_typ)) \
	    $(addprefix --macro-liberty ,$(wordlist 2,$(words $(LIBS_typ)),$(LIBS_typ))) \
	    --work $(CHECKS)/scan/$* --threads $(CHECK_THREADS)

# scan test of the whole top entered and left under both resets, then the ID and STATUS reads and a few
# frames against the model
SCAN_ENTRY_CASE ?= tests/cases/scan_entry
CHECK_PACKAGE ?= $(RTL_DIR)/rbf_pkg.sv
.PHONY: scan-entry
scan-entry:
	python3 scripts/scan_entry.py $(addprefix --netlist ,$(call flat_netlist,$(TOP_SIGNOFF)) $(call flat_netlist,rbf_lanes)) \
	    --liberty $(firstword $(LIBS_typ)) $(addprefix --macro-liberty ,$(wordlist 2,$(words $(LIBS_typ)),$(LIBS_typ))) \
	    $(addprefix --memory-model ,$(TABLE_RING_MODELS)) --package $(CHECK_PACKAGE) \
	    --bench tb/rbf_scan_entry_tb.sv --case $(SCAN_ENTRY_CASE) --work $(CHECKS)/scan_entry --threads $(CHECK_THREADS)

# each clock gate of the placed partition beside the flops that it clocks, before the tree
GATE_DISTANCE_LIMIT := 30
gate-distance: $(BUILD)/rbf_lanes/4_detail.odb scripts/gate_distance.py
	python3 scripts/gate_distance.py --def $(BUILD)/rbf_lanes/4_detail.def --limit-um $(GATE_DISTANCE_LIMIT)

# utilization over the area that each level owns, and the plain channels
area-check:
	python3 scripts/area_check.py --top $(TOP_DIR)/final.def --partition $(PARTITION_DIR)/final.def \
	    --top-start $(BUILD)/rbf_top/1_floorplan.def --partition-start $(BUILD)/rbf_lanes/1_floorplan.def \
	    $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS) $(PARTITION_DIR)/abstract.lef)

# The constraints set no slew limit on clock paths, so no clock-tree slew is measured here beyond
# sign-off's own clock-pin check. A limit added to them stops this target until such a measurement exists.
clock-slew:
	@! grep -n -e "-clock_path" constraints/*.sdc || { echo "clock-slew: FAIL the constraints limit clock-path slew, which no check measures"; exit 1; }
	@echo "clock-slew: no clock-path slew limit in the constraints"

# The kit's antenna deck passes a net whose gate a higher metal joins to a diode, and sign-off reads
# no antenna values across a partition's edge. A copy of the deck, made at run time, counts a net as
# protected only by a diode that touches it below the metal being checked.
ANTENNA_DIR := $(CHECKS)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict: $(ANTENNA_DIR)/rbf_lanes.pass $(ANTENNA_DIR)/rbf_top.pass
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(grep -c 'area(d) > 0.16 ? 0 :' $@) -eq 1 || { echo "antenna-strict: the deck did not take the change"; rm $@; exit 1; }
$(ANTENNA_DIR)/%.pass: $(BUILD)/%/final.gds $(ANTENNA_DIR)/strict.drc scripts/antenna_count.py
	rm -f $@
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=$* \
	    -rd report=$(abspath $(ANTENNA_DIR))/$*.lyrdb > $(ANTENNA_DIR)/$*.log 2>&1 || { tail -5 $(ANTENNA_DIR)/$*.log; exit 1; }
	python3 scripts/antenna_count.py $(ANTENNA_DIR)/$*.lyrdb --cell $* | tee $(ANTENNA_DIR)/$*.count
	@touch $@
$(ANTENNA_DIR)/rbf_lanes.pass: $(PARTITION_DIR)/final.gds $(ANTENNA_DIR)/strict.drc scripts/antenna_count.py
	rm -f $@
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=rbf_lanes \
	    -rd report=$(abspath $(ANTENNA_DIR))/rbf_lanes.lyrdb > $(ANTENNA_DIR)/rbf_lanes.log 2>&1 || { tail -5 $(ANTENNA_DIR)/rbf_lanes.log; exit 1; }
	python3 scripts/antenna_count.py $(ANTENNA_DIR)/rbf_lanes.lyrdb --cell rbf_lanes | tee $(ANTENNA_DIR)/rbf_lanes.count
	@touch $@
$(ANTENNA_DIR)/rbf_top.pass: $(TOP_DIR)/final.gds $(ANTENNA_DIR)/strict.drc scripts/antenna_count.py
	rm -f $@
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=rbf_top \
	    -rd report=$(abspath $(ANTENNA_DIR))/rbf_top.lyrdb > $(ANTENNA_DIR)/rbf_top.log 2>&1 || { tail -5 $(ANTENNA_DIR)/rbf_top.log; exit 1; }
	python3 scripts/antenna_count.py $(ANTENNA_DIR)/rbf_top.lyrdb --cell rbf_top | tee $(ANTENNA_DIR)/rbf_top.count
	@touch $@
# hand-off views for chip integration, from the last layout and sign-off; none of its rules runs the
# layout again
HANDOFF_MODES ?= func shift
SIGNOFF_SDC := /opt/signoff/sdc.tcl
STA ?= sta
name_part = $(word $(1),$(subst ., ,$(notdir $(2))))
# the views that the checks read; the 133 MHz grade's checks read those of the 120 MHz hand-off
HANDOFF_VIEWS ?= $(HANDOFF)
# the top's constraints are read back with the partition's views that its sign-off read
handoff_libs = $(LIBS_$(2)) $(if $(filter rbf_top,$(1)),$(call top_view,$(2)))
handoff_spef = $(HANDOFF_VIEWS)/$(1)/$(SIGNOFF_CORNER_$(2)).spef

TOP_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,\
    $(HANDOFF)/rbf_top/abstract_$(mode)_$(corner).lib))
STANDALONE_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
    $(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))
READBACKS := $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_LOGS)/%.readback,$(STANDALONE_SDC))
PORT_TABLES := $(foreach design,flat model,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,\
    $(HANDOFF_LOGS)/rbf_top/port_$(design)_$(mode)_$(corner).tsv)))
# the top's models, its port timing flat and its standalone constraints count the port budgets from the top's
# own reference
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(eval $(HANDOFF)/rbf_top/abstract_$(mode)_$(corner).lib \
    $(HANDOFF_LOGS)/rbf_top/port_flat_$(mode)_$(corner).tsv: $(REFERENCE_DIR)/$(mode)-$(corner).ref)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(eval $(HANDOFF)/rbf_top/rbf_top.$(mode).$(corner).sdc: \
    $(REFERENCE_DIR)/$(mode)-$(corner).ref)))
# the partition's views of both modes at every grade, from the partition run of the grade
HANDOFF_PARTITION_VIEWS := $(foreach case,$(VIEW_CASES),$(HANDOFF)/rbf_lanes/abstract_$(case).lib)
VIEW_CHECKS := $(HANDOFF_LOGS)/rbf_lanes/view_arcs.log $(HANDOFF_LOGS)/rbf_top/view_flat.log
HANDOFF_CHECKS := $(HANDOFF_LOGS)/rbf_lanes/supply_pins.log $(HANDOFF_LOGS)/rbf_top/supply_pins.log \
    $(HANDOFF_LOGS)/sdc_check.log $(HANDOFF_LOGS)/model_check.log $(VIEW_CHECKS) \
    $(foreach edge,$(PIN_EDGES),$(HANDOFF_LOGS)/rbf_top/pins_$(edge).rst_check)

# the partition's views are written from the sign-off run of each grade
.PHONY: handoff handoff-views pin-tables
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-grade $(CHECK_VARS_133) HANDOFF_VIEWS=$(HANDOFF) HANDOFF=$(HANDOFF)/grade_133 \
	    HANDOFF_MODES=func

# the 133 MHz grade: the top's models and the standalone constraints in func at 7.5 ns, and the partition's views of
# both modes, each checked as at 120 MHz
.PHONY: handoff-grade
handoff-grade:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rbf_lanes $(HANDOFF)/rbf_top $(HANDOFF_LOGS)/rbf_lanes $(HANDOFF_LOGS)/rbf_top
	$(MAKE) --no-print-directory $(TOP_MODELS) $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/rbf_lanes/views_provenance.txt \
	    $(STANDALONE_SDC) $(HANDOFF_LOGS)/sdc_check.log $(HANDOFF_LOGS)/model_check.log $(VIEW_CHECKS)
	@cat $(HANDOFF_LOGS)/sdc_check.log $(HANDOFF_LOGS)/model_check.log $(VIEW_CHECKS)
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rbf_lanes $(HANDOFF)/rbf_top $(HANDOFF_LOGS)/rbf_lanes $(HANDOFF_LOGS)/rbf_top
	cp $(PARTITION_DIR)/final.gds $(PARTITION_DIR)/final.v $(PARTITION_DIR)/abstract.lef \
	    $(SIGNOFF_OUT)/rbf_lanes/parasitics/*.spef $(HANDOFF)/rbf_lanes/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(SIGNOFF_OUT)/$(TOP_SIGNOFF)/parasitics/*.spef \
	    $(FLAT_DIR)/clock_slow.rpt $(FLAT_DIR)/clock_fast.rpt $(HANDOFF)/rbf_top/
	$(MAKE) --no-print-directory $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/rbf_lanes/views_provenance.txt $(TOP_MODELS) \
	    $(STANDALONE_SDC) $(foreach edge,$(PIN_EDGES),$(HANDOFF)/rbf_top/pins_$(edge).csv) $(HANDOFF_CHECKS)
	@cat $(HANDOFF_LOGS)/sdc_check.log $(HANDOFF_LOGS)/model_check.log $(VIEW_CHECKS)
	@ls -l $(HANDOFF)/rbf_lanes $(HANDOFF)/rbf_top

# supply pins of each abstract on the level's top supply layer
$(HANDOFF_LOGS)/%/supply_pins.log: $(HANDOFF)/%/abstract.lef scripts/supply_pins.py
	python3 scripts/supply_pins.py $< --limits signoff/$*.limits.toml > $@.new || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

# each standalone SDC read back by a plain timer, against the sign-off run's worst slacks
$(HANDOFF_LOGS)/%.readback: $(HANDOFF)/%.sdc scripts/sdc_readback.tcl
	READBACK_LIBS="$(call handoff_libs,$(*D),$(call name_part,3,$*))" READBACK_NETLIST=$(HANDOFF_VIEWS)/$(*D)/final.v \
	    READBACK_TOP=$(*D) READBACK_SDC=$< READBACK_SPEF=$(call handoff_spef,$(*D),$(call name_part,3,$*)) \
	    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/sdc_readback.tcl > $@.new 2>&1 \
	    || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
sdc_cases = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,\
    --case $(level) $(mode) $(corner) $(HANDOFF_LOGS)/$(level)/$(level).$(mode).$(corner).readback \
    $(SIGNOFF_OUT)/$(if $(filter rbf_top,$(level)),$(TOP_SIGNOFF),$(PARTITION_SIGNOFF))/timing/$(mode)/$(SIGNOFF_CORNER_$(corner))/sta.tsv)))
$(HANDOFF_LOGS)/sdc_check.log: $(READBACKS) scripts/sdc_compare.py
	python3 scripts/sdc_compare.py --tolerance-ps 5 $(sdc_cases) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# the top's timing models against flat timing of every port but the clocks, in both modes at each corner; a failure to
# run fails it, and so does a port or check that only one side times, a port that neither side times
# without case analysis, or a port at which the model is more than 20 ps optimistic
model_tables = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,--table $(mode) $(corner) \
    $(HANDOFF_LOGS)/rbf_top/port_flat_$(mode)_$(corner).tsv $(HANDOFF_LOGS)/rbf_top/port_model_$(mode)_$(corner).tsv))
$(HANDOFF_LOGS)/model_check.log: $(PORT_TABLES) scripts/model_compare.py
	python3 scripts/model_compare.py $(model_tables) --tolerance-ps 20 --ports $(HANDOFF_LOGS)/model_check_ports.tsv > $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@

# the partition's views of the grade as its partition run wrote them, each view's arcs against the partition's own
# timing, and the top timed with the views against flat timing at every partition pin
$(HANDOFF)/rbf_lanes/abstract_%.lib: $(VIEWS)/$(PARTITION_SIGNOFF)/abstract_%.lib
	cp $< $@
$(HANDOFF)/rbf_lanes/views_provenance.txt: $(VIEWS)/$(PARTITION_SIGNOFF)/provenance.txt
	cp $< $@
$(HANDOFF_LOGS)/rbf_lanes/view_arcs.log: view-arcs-$(PARTITION_SIGNOFF)
	cp $(VIEWS)/$(PARTITION_SIGNOFF)/arcs.log $@
$(HANDOFF_LOGS)/rbf_top/view_flat.log: view-flat
	cp $(VIEW_FLAT_DIR)/view_flat.log $@

# pin tables of the top: the hand-off's CSV, and the committed tables of the integration notes, which
# must match the layout
$(HANDOFF)/rbf_top/pins_%.csv: scripts/pin_order.py
	python3 scripts/pin_order.py $(TOP_DIR)/final.def --edge $* > $@.new
	@mv $@.new $@
$(HANDOFF_LOGS)/rbf_top/pins_%.rst_check: doc/pins_%.rst scripts/pin_order.py
	python3 scripts/pin_order.py $(TOP_DIR)/final.def --edge $* --format rst > $(@:_check=)
	@diff -q $(@:_check=) $< > /dev/null || { diff $< $(@:_check=) | head -8; \
	    echo "pin tables: FAIL $< differs from the $* edge of the layout (make pin-tables writes it)"; exit 1; }
	@echo "pin tables: $< matches the $* edge of the layout" | tee $@
pin-tables:
	for edge in $(PIN_EDGES); do \
	    python3 scripts/pin_order.py $(TOP_DIR)/final.def --edge $$edge --format rst > doc/pins_$$edge.rst.new \
	    && mv doc/pins_$$edge.rst.new doc/pins_$$edge.rst || exit 1; done
