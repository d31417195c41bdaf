# Build of the pce block

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
KEYS := $(BUILD)/keys
CHECK_DIR := $(BUILD)/check

RTL_FILES := rtl/pce_pkg.sv $(filter-out rtl/pce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
NETLIST := $(SYNTH_DIR)/synth.v
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk $(FUNC_SDC)

include tools/tools.mk

.PHONY: synth floorplan place timing-place layout-picture check-floorplan check-floorplan-bad FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT)/5_taps.def
place: $(LAYOUT)/9_detail_place.def

# Each stage reruns only when the content of its inputs changes: a key holds their hash and is rewritten only when that differs.
$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
$(KEYS)/synth.key: $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(FUNC_SDC)

$(NETLIST): $(KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	@echo synthesis; $(call synth_command,$(SYNTH_DIR),pce,$(RTL_FILES),$(FUNC_SDC))
	@test -f $(BUILD)/first_cell_count.txt || grep '^cells ' $(SYNTH_DIR)/synth_results.txt > $(BUILD)/first_cell_count.txt

# Layout stages, each from the one before
define layout_stage
$(KEYS)/$(1).key: flow/$(1).tcl $(FLOW_COMMON) $(2)
$(LAYOUT)/$(1).def: $(KEYS)/$(1).key
	@mkdir -p $(LAYOUT)
	@echo layout $(1); $$(call pnr_command,$(LAYOUT),$(NETLIST),$(FUNC_SDC),flow/$(1).tcl)
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_macros,$(LAYOUT)/1_floorplan.def))
$(eval $(call layout_stage,3_pins,$(LAYOUT)/2_macros.def))
$(eval $(call layout_stage,4_grid,$(LAYOUT)/3_pins.def))
$(eval $(call layout_stage,5_taps,$(LAYOUT)/4_grid.def))
$(eval $(call layout_stage,6_scan_swap,$(LAYOUT)/5_taps.def))
$(eval $(call layout_stage,7_global_place,$(LAYOUT)/6_scan_swap.def))
$(eval $(call layout_stage,8_scan_stitch,$(LAYOUT)/7_global_place.def))
$(eval $(call layout_stage,9_detail_place,$(LAYOUT)/8_scan_stitch.def))

# Timing at placement, both modes, slow corner
timing-place: $(LAYOUT)/timing_func.txt $(LAYOUT)/timing_shift.txt

$(LAYOUT)/timing_%.txt: $(LAYOUT)/9_detail_place.def constraints/%.sdc flow/report_timing.tcl
	@echo timing $*; TIMING_STAGE=9_detail_place TIMING_MODE=$* TIMING_SDC=constraints/$*.sdc \
	  $(call pnr_command,$(LAYOUT),$(NETLIST),$(FUNC_SDC),flow/report_timing.tcl)
	@cat $@

# Picture of the placed layout
layout-picture: $(LAYOUT)/placed.png

$(LAYOUT)/placed.png: $(LAYOUT)/9_detail_place.def flow/picture.tcl
	@echo picture; $(call picture_command,$<,$@)

# Floorplan and scan rules of the placed design
check-floorplan: $(LAYOUT)/9_detail_place.def
	$(call check_floorplan_command,$<)

# The same rules on a placed design with known faults must fail, on each of them
check-floorplan-bad: $(LAYOUT)/9_detail_place.def tests/cases/floorplan_bad.tcl
	@mkdir -p $(CHECK_DIR)
	@CASE_IN=$< CASE_OUT=$(CHECK_DIR)/floorplan_bad.def CASE_EXPECTED=$(CHECK_DIR)/floorplan_bad.expected \
	  $(call open_layout_command,tests/cases/floorplan_bad.tcl) > $(CHECK_DIR)/floorplan_bad_make.log 2>&1
	@if $(call check_floorplan_command,$(CHECK_DIR)/floorplan_bad.def) > $(CHECK_DIR)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; fi
	@for rule in $$(cat $(CHECK_DIR)/floorplan_bad.expected); do \
	  grep -qF "FAIL $$rule:" $(CHECK_DIR)/floorplan_bad.log || { echo "check_floorplan missed $$rule"; exit 1; }; done
	@grep '^FAIL\|passed, ' $(CHECK_DIR)/floorplan_bad.log
