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
LEVELS := rbf_lanes rbf_top

include tools/flow.mk

.PHONY: synth floorplan place route gds views signoff images ci-flow
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) route-$(level) gds-$(level) signoff-$(level))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
views: $(BUILD)/rbf_lanes/abstract.lef
# every level, then the project's own checks on the signed-off netlists and parasitics
signoff:
	$(MAKE) $(addprefix signoff-,$(LEVELS))
	$(MAKE) own-checks
images: $(foreach level,$(LEVELS),runs/img/$(level)_placed.png runs/img/$(level)_routed.png)

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_detail.floorplan_check))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))

# the top is floorplanned around the routed partition's abstract and timing views
$(BUILD)/rbf_top/1_floorplan.sha: $(BUILD)/rbf_lanes/abstract.lef $(BUILD)/rbf_lanes/abstract_slow.lib

# CI: the partition through global placement, with its checks
ci-flow: $(BUILD)/rbf_lanes/3_global.checked $(BUILD)/rbf_lanes/3_global.floorplan_check

# floorplan and scan targets of a placed level
CHECK_LEFS = $(CELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS_$(*D))
$(BUILD)/%.floorplan_check: $(BUILD)/%.odb scripts/floorplan_check.py
	python3 scripts/floorplan_check.py --settings flow/$(*D).tcl --floorplan $(@D)/1_floorplan.def \
	    --placed $(BUILD)/$*.def $(addprefix --lef ,$(CHECK_LEFS)) > $@.log || { cat $@.log; exit 1; }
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

# GDS of a routed level, with the kit's cells and SRAMs and the partitions' own layouts merged in
BLOCK_GDS_rbf_top = $(BUILD)/rbf_lanes/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/def_to_gds.py
	$(PYTHON_EXE) scripts/def_to_gds.py --def $< --map $(GDS_MAP) \
	    $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS_$*)) \
	    $(addprefix --gds ,$(BLOCK_GDS_$*) $(CELL_GDS) $(MACRO_GDS)) --allow-empty '$(GDS_EMPTY)' --out $@.new
	mv $@.new $@
$(BUILD)/rbf_top/final.gds: $(BUILD)/rbf_lanes/final.gds

# full sign-off of each level, the partition first
SIGNOFF_OUT := build/signoff
signoff-rbf_lanes: $(BUILD)/rbf_lanes/final.gds $(BUILD)/rbf_lanes/abstract.lef
	signoff run signoff/rbf_lanes.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rbf_lanes
signoff-rbf_top: $(BUILD)/rbf_top/final.gds signoff-rbf_lanes
	signoff run signoff/rbf_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rbf_top

# CI: the test command of the README
CI := build/ci
.PHONY: ci ci-function ci-equivalence ci-early
ci: tools-check
	python3 model/test_model.py
	$(MAKE) ci-function
	$(MAKE) bench-sizes
	$(MAKE) ci-flow
	$(MAKE) ci-equivalence
	$(MAKE) ci-early

ci-function:
	signoff run signoff/rbf_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/rbf_top.function
	signoff run signoff/rbf_lanes.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/rbf_lanes.function

ci-equivalence: $(EQ_DIR)/equivalent

ci-early: $(BUILD)/rbf_lanes/3_global.odb $(BUILD)/rbf_top/synth.v $(BUILD)/rbf_lanes/abstract_slow.lib
	signoff run signoff/rbf_lanes.toml --early $(BUILD)/rbf_lanes/3_global.def --out $(CI)/rbf_lanes.early
	signoff run signoff/rbf_top.toml --early $(BUILD)/rbf_top/synth.v --out $(CI)/rbf_top.early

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

# the project's own sign-off checks, on the netlists and parasitics that sign-off wrote for each level
CHECKS := build/checks
CHECK_THREADS := 4
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
FLAT_NETLIST ?= $(SIGNOFF_OUT)/LEVEL/layout/final.v
FLAT_SPEF ?= $(SIGNOFF_OUT)/LEVEL/parasitics/CORNER.spef
flat_netlist = $(subst LEVEL,$(1),$(FLAT_NETLIST))
flat_spef = $(subst CORNER,$(SIGNOFF_CORNER_$(2)),$(subst LEVEL,$(1),$(FLAT_SPEF)))
FLAT_DIR := $(CHECKS)/flat
RESET_X_DIR := $(CHECKS)/reset_x
TABLE_RING_MODELS = $(SRAM_MODELS)/$(RING_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/$(TABLE_MASTER).v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

OWN_CHECKS := $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)-$(corner))) \
    clock-report-slow clock-report-fast scan-shift-rbf_lanes scan-shift-rbf_top reset-x area-check clock-slew
.PHONY: own-checks reset-x area-check clock-slew
own-checks:
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS) || { echo "own-checks: FAIL"; exit 1; }
	@echo "own-checks: PASS"

# scan shift through every chain, the partition alone and then the whole top
scan-shift-%:
	python3 scripts/scan_shift.py --top $* $(addprefix --netlist ,$(call flat_netlist,$*) \
	    $(if $(filter rbf_top,$*),$(call flat_netlist,rbf_lanes))) --liberty $(firstword $(LIBS_typ)) \
	    $(addprefix --macro-liberty ,$(wordlist 2,$(words $(LIBS_typ)),$(LIBS_typ))) \
	    --work $(CHECKS)/scan/$* --threads $(CHECK_THREADS)

# utilization over the area that each level owns, and the plain channels
area-check:
	python3 scripts/area_check.py --top $(BUILD)/rbf_top/final.def --partition $(BUILD)/rbf_lanes/final.def \
	    --top-start $(BUILD)/rbf_top/1_floorplan.def --partition-start $(BUILD)/rbf_lanes/1_floorplan.def \
	    $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS) $(BUILD)/rbf_lanes/abstract.lef)

# The constraints set no slew limit on clock paths, so no clock-tree slew is measured here beyond
# sign-off's own clock-pin check. A limit added to them stops this target until such a measurement exists.
clock-slew:
	@! grep -n -e "-clock_path" constraints/*.sdc || { echo "clock-slew: FAIL the constraints limit clock-path slew, which no check measures"; exit 1; }
	@echo "clock-slew: no clock-path slew limit in the constraints"

# hand-off views for chip integration, from the last layout and sign-off
HANDOFF := build/handoff
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rbf_lanes $(HANDOFF)/rbf_top
	cp $(BUILD)/rbf_lanes/final.gds $(BUILD)/rbf_lanes/final.v $(BUILD)/rbf_lanes/abstract.lef \
	    $(BUILD)/rbf_lanes/abstract_slow.lib $(BUILD)/rbf_lanes/abstract_typ.lib $(BUILD)/rbf_lanes/abstract_fast.lib \
	    $(SIGNOFF_OUT)/rbf_lanes/parasitics/*.spef constraints/rbf_lanes.func.sdc constraints/rbf_lanes.shift.sdc \
	    $(HANDOFF)/rbf_lanes/
	cp $(BUILD)/rbf_top/final.gds $(BUILD)/rbf_top/final.v $(SIGNOFF_OUT)/rbf_top/parasitics/*.spef \
	    constraints/rbf_top.func.sdc constraints/rbf_top.shift.sdc build/checks/flat/clock_slow.rpt \
	    build/checks/flat/clock_fast.rpt $(HANDOFF)/rbf_top/
	python3 scripts/pin_order.py $(BUILD)/rbf_top/final.def --edge south > $(HANDOFF)/rbf_top/pins_south.csv
	python3 scripts/pin_order.py $(BUILD)/rbf_top/final.def --edge north > $(HANDOFF)/rbf_top/pins_north.csv
	@ls -l $(HANDOFF)/*
