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

export THREADS ?= 8
RTL_DIR ?= rtl
export RTL_FILES := $(RTL_DIR)/rbf_pkg.sv $(filter-out $(RTL_DIR)/rbf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

BUILD := build/flow
LEVELS := rbf_lanes rbf_top

include tools/flow.mk

.PHONY: synth floorplan place images ci-flow
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
images: $(foreach level,$(LEVELS),runs/img/$(level)_placed.png)

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_detail.floorplan_check))

# the top is floorplanned around the placed partition's abstract and timing model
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

# pictures of the placed levels
runs/img/%_placed.png: $(BUILD)/%/4_detail.odb scripts/layout_image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/runtime BLOCK_LEFS="$(BLOCK_LEFS_$*)" \
	    IMAGE_DEF=$(BUILD)/$*/4_detail.def IMAGE_FILE=$(abspath $(BUILD))/$*/placed.png IMAGE_WIDTH=600 \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/$*/image.log 2>&1
	convert $(BUILD)/$*/placed.png -colors 32 PNG8:$@

# CI: the test command of the README
CI := build/ci
.PHONY: ci ci-function ci-equivalence ci-early
ci: tools-check
	python3 model/test_model.py
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-equivalence
	$(MAKE) ci-early

ci-function:
	signoff run signoff/rbf_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI)/rbf_top.function
	signoff run signoff/rbf_lanes.toml --only lock,design,bench --out $(CI)/rbf_lanes.function

ci-equivalence: $(EQ_DIR)/equivalent

ci-early: $(BUILD)/rbf_lanes/3_global.odb $(BUILD)/rbf_top/synth.v $(BUILD)/rbf_lanes/abstract_slow.lib
	signoff run signoff/rbf_lanes.toml --early $(BUILD)/rbf_lanes/3_global.def --out $(CI)/rbf_lanes.early
	signoff run signoff/rbf_top.toml --early $(BUILD)/rbf_top/synth.v --out $(CI)/rbf_top.early
