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

# Layout that the project's checks read, the placed one unless make is given another, and the RTL that it implements
CHECK_DEF := $(LAYOUT)/9_detail_place.def
CHECK_SPEF := $(basename $(CHECK_DEF)).spef
CHECK_RTL_FILES := $(RTL_FILES)
CHECK_SDC := $(FUNC_SDC)
# Settings of a level other than pce, read by its layout stages and the floorplan check
LEVEL_SETTINGS :=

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
check-floorplan: $(CHECK_DEF)
	LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(call check_floorplan_command,$<)

# The same rules on a placed design with known faults must fail, on each of them
check-floorplan-bad: $(LAYOUT)/9_detail_place.def tests/cases/floorplan_bad.tcl
	@mkdir -p $(CHECK_DIR)
	@CASE_IN=$< CASE_OUT=$(CHECK_DIR)/floorplan_bad.def CASE_EXPECTED=$(CHECK_DIR)/floorplan_bad.expected \
	  $(call open_layout_command,tests/cases/floorplan_bad.tcl) > $(CHECK_DIR)/floorplan_bad_make.log 2>&1
	@if LEVEL_SETTINGS=$(LEVEL_SETTINGS) $(call check_floorplan_command,$(CHECK_DIR)/floorplan_bad.def) > $(CHECK_DIR)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a faulty layout"; exit 1; fi
	@for rule in $$(cat $(CHECK_DIR)/floorplan_bad.expected); do \
	  grep -qF "FAIL $$rule:" $(CHECK_DIR)/floorplan_bad.log || { echo "check_floorplan missed $$rule"; exit 1; }; done
	@grep '^FAIL\|passed, ' $(CHECK_DIR)/floorplan_bad.log

# Clock tree, routing, ECO and fill, each from the one before, timed at the slow, fast and typical corners
FAST_LIB_FILES := $(FF_LIBS) $(MACRO_LIBS)
TYPICAL_LIB_FILES := $(TT_LIBS) $(MACRO_LIBS)
FINAL_FAST_LIB_FILES := $(FINAL_FF_LIBS) $(MACRO_LIBS)
FINAL_TYPICAL_LIB_FILES := $(FINAL_TT_LIBS) $(MACRO_LIBS)
ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl

.PHONY: cts global-route route eco fill final gds routed-picture signoff signoff-early signoff-slack signoff-layout

cts: $(LAYOUT)/10_clock_tree.def
global-route: $(LAYOUT)/11_global_route.def
route: $(LAYOUT)/12_detail_route.def
eco: $(LAYOUT)/13_eco.def
fill: $(LAYOUT)/14_final.def
final: $(LAYOUT)/final.def
gds: $(LAYOUT)/final.gds

define routed_stage
$(KEYS)/$(1).key: flow/$(1).tcl $(ROUTE_COMMON) $(2)
$(LAYOUT)/$(3).def: $(KEYS)/$(1).key
	@mkdir -p $(LAYOUT)
	@echo layout $(1); FAST_LIB_FILES="$(FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  $$(call pnr_command,$(LAYOUT),$(NETLIST),$(FUNC_SDC),flow/$(1).tcl)
endef

$(eval $(call routed_stage,10_clock_tree,$(LAYOUT)/9_detail_place.def,10_clock_tree))
$(eval $(call routed_stage,11_global_route,$(LAYOUT)/10_clock_tree.def,11_global_route))
$(eval $(call routed_stage,12_detail_route,$(LAYOUT)/11_global_route.def,12_detail_route))
$(eval $(call routed_stage,13_eco,$(LAYOUT)/12_detail_route.def,13_eco))
$(eval $(call routed_stage,14_final,$(LAYOUT)/13_eco.def,14_final))

# Threshold-voltage swap of the filled layout, the final one: registers whose swap would break hold at the fast
# corner, swaps chosen on setup at the slow corner, a check of them in the open timer at each corner, and the layout
VT_SWAP_SCRIPTS := flow/vt_timing.tcl flow/15_vt_hold.tcl flow/15_vt_swap.tcl flow/15_vt_check.tcl flow/15_vt_apply.tcl
vt_stage = FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
  $(call pnr_final_command,$(LAYOUT),$(NETLIST),$(FUNC_SDC),flow/$(1).tcl)
vt_check = $(layout_views) LIB_FILES="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(LAYOUT) SDC_FILE=$(FUNC_SDC) \
  VT_CORNER=$(1) VT_SWAPS_IN=$(LAYOUT)/$(3) VT_SWAPS_OUT=$(LAYOUT)/$(4) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/15_vt_check.tcl > $(LAYOUT)/15_vt_check_$(1).log 2>&1

$(KEYS)/15_vt_swap.key: $(VT_SWAP_SCRIPTS) $(ROUTE_COMMON) $(LAYOUT)/14_final.def
$(LAYOUT)/final.def: $(KEYS)/15_vt_swap.key
	@mkdir -p $(LAYOUT)
	@echo layout 15_vt_hold; $(call vt_stage,15_vt_hold)
	@echo layout 15_vt_swap; $(call vt_stage,15_vt_swap)
	@echo layout 15_vt_check slow; $(call vt_check,slow,$(FINAL_LAYOUT_LIBS),15_vt_swap_cells.txt,15_vt_checked_slow.txt)
	@echo layout 15_vt_check fast; $(call vt_check,fast,$(FINAL_FAST_LIB_FILES),15_vt_checked_slow.txt,15_vt_checked.txt)
	@echo layout 15_vt_apply; $(call vt_stage,15_vt_apply)

# Hand-off views of the final layout: abstract, netlist and constraints, then timing model and parasitics by corner
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_SDC := $(VIEWS)/func_without_drivers.sdc

.PHONY: views
views: $(LAYOUT)/final.gds $(VIEWS)/pce.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(corner)/pce.lib)

$(KEYS)/views.key: flow/16_views.tcl $(FLOW_COMMON) $(SHIFT_SDC) $(LAYOUT)/final.def
$(VIEWS)/pce.lef $(VIEWS)/pce.v $(VIEWS)/pce_func.sdc $(VIEWS)/pce_shift.sdc &: $(KEYS)/views.key
	@mkdir -p $(VIEWS)
	@echo views; FINAL_DATABASE=$(LAYOUT)/final.odb MODE_SDC_FILES="$(FUNC_SDC) $(SHIFT_SDC)" \
	  $(call pnr_final_command,$(VIEWS),$(NETLIST),$(FUNC_SDC),flow/16_views.tcl)

# The timing models are written without the input driving cell, which would otherwise be counted into every arc.
$(VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(KEYS)/timing_view.key: flow/16_timing_view.tcl $(ROUTE_COMMON) $(VIEW_SDC) $(LAYOUT)/final.def
$(VIEWS)/%/pce.lib $(VIEWS)/%/pce.spef: $(KEYS)/timing_view.key
	@mkdir -p $(VIEWS)/$*
	@echo views $*; FINAL_DATABASE=$(LAYOUT)/final.odb VIEW_CORNER=$* \
	  FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
	  $(call pnr_final_command,$(VIEWS)/$*,$(NETLIST),$(VIEW_SDC),flow/16_timing_view.tcl)

# Agreement of the views: abstract against the final layout, timing models against the netlist, and a timing session
# of each mode with every corner's parasitics. The sessions run side by side, two threads each.
VIEW_MODES := func shift
VIEW_DEF := $(LAYOUT)/final.def
check_views = (mkdir -p $(2) && pids="" && for part in files $(VIEW_MODES); do mkdir -p $(2)/$$part; \
    VIEWS_DIR=$(1) VIEW_DEF=$(3) VIEW_PART=$$part VIEW_SCRATCH=$(2)/$$part VIEW_CORNERS="$(VIEW_CORNERS)" \
    FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
    $(call open_timing_command,scripts/check_views.tcl) > $(2)/$$part.log 2>&1 & pids="$$pids $$!"; done; \
  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
  for part in files $(VIEW_MODES); do grep '^pass\|^FAIL\|^note' $(2)/$$part.log; \
    grep -q '^[0-9]* passed, [0-9]* failed$$' $(2)/$$part.log || { echo "FAIL $$part: no result, see $(2)/$$part.log"; status=1; }; done; \
  cat $(addprefix $(2)/,$(addsuffix .log,files $(VIEW_MODES))) | awk '/^[0-9]+ passed, [0-9]+ failed$$/ {passed += $$1; failed += $$3} END {print passed " passed, " failed " failed"}'; \
  [ $$status -eq 0 ])

.PHONY: check-views check-views-bad
check-views check-views-bad: OPEN_THREADS := 2

# The views to check are named apart from VIEWS, so that another level's views need no rule of this one redefined
CHECK_VIEWS := $(VIEWS)

check-views: scripts/check_views.tcl
	@$(call check_views,$(CHECK_VIEWS),$(CHECKS)/views,$(VIEW_DEF))

# Copies of the views with one fault each must fail, on each of them
check-views-bad: scripts/check_views.tcl tests/cases/views_bad.tcl
	@rm -rf $(CHECKS)/views_bad && mkdir -p $(CHECKS)/views_bad
	@tclsh tests/cases/views_bad.tcl $(CHECK_VIEWS) $(CHECKS)/views_bad/views "$(VIEW_CORNERS)" > $(CHECKS)/views_bad/case.log 2>&1 \
	  || { cat $(CHECKS)/views_bad/case.log; exit 1; }
	@if $(call check_views,$(CHECKS)/views_bad/views,$(CHECKS)/views_bad/check,$(VIEW_DEF)) > $(CHECKS)/views_bad/check.log 2>&1; then \
	  echo "view check passed faulty views"; exit 1; fi
	@for rule in $$(cat $(CHECKS)/views_bad/views/expected); do \
	  grep -qF "FAIL $$rule:" $(CHECKS)/views_bad/check.log || { echo "view check missed $$rule"; exit 1; }; done
	@grep '^FAIL\|passed, ' $(CHECKS)/views_bad/check.log

# Pin order of every edge, generated from the layout, against the committed document
PIN_ORDER_DOC := doc/pin_order.rst

.PHONY: pin-order pin-order-bad
pin-order: $(CHECK_DEF) scripts/pin_order.tcl
	@mkdir -p $(CHECKS)/pin_order
	@tclsh scripts/pin_order.tcl $(CHECK_DEF) $(CHECKS)/pin_order/pin_order.rst
	@if diff -u $(PIN_ORDER_DOC) $(CHECKS)/pin_order/pin_order.rst > $(CHECKS)/pin_order/diff.txt; then \
	  echo "pass pin_order_document: $(PIN_ORDER_DOC) is the layout's pin order"; \
	else echo "FAIL pin_order_document: $(PIN_ORDER_DOC) differs from the layout's pin order"; head -n 20 $(CHECKS)/pin_order/diff.txt; exit 1; fi

# A document with two rows swapped must fail, and so must a layout with two media input bits swapped
pin-order-bad: $(CHECK_DEF) tests/cases/pin_order_bad.tcl
	@mkdir -p $(CHECKS)/pin_order_bad
	@tclsh tests/cases/pin_order_bad.tcl $(PIN_ORDER_DOC) $(CHECKS)/pin_order_bad/pin_order.rst \
	  $(CHECK_DEF) $(CHECKS)/pin_order_bad/swapped.def
	@if tclsh scripts/pin_order.tcl $(CHECKS)/pin_order_bad/swapped.def $(CHECKS)/pin_order_bad/swapped.rst \
	  > $(CHECKS)/pin_order_bad/order.log 2>&1; then echo "pin order passed swapped media bits"; exit 1; fi
	@grep '^FAIL media_in_order:' $(CHECKS)/pin_order_bad/order.log || { cat $(CHECKS)/pin_order_bad/order.log; exit 1; }
	@if $(MAKE) --no-print-directory pin-order PIN_ORDER_DOC=$(CHECKS)/pin_order_bad/pin_order.rst \
	  CHECKS=$(CHECKS)/pin_order_bad > $(CHECKS)/pin_order_bad/check.log 2>&1; then \
	  echo "pin order check passed a document with two rows swapped"; exit 1; fi
	@grep -q '^FAIL pin_order_document:' $(CHECKS)/pin_order_bad/check.log || { cat $(CHECKS)/pin_order_bad/check.log; exit 1; }
	@grep '^FAIL\|^[-+]``' $(CHECKS)/pin_order_bad/check.log

# Timing of the final layout in each mode, on its own extraction
.PHONY: timing-routed
timing-routed: $(LAYOUT)/final.def flow/report_routed.tcl
	@for mode in func shift; do \
	  TIMING_STAGE=final TIMING_MODE=$$mode TIMING_SDC=constraints/$$mode.sdc TIMING_SPEF=$(LAYOUT)/13_eco.spef \
	  FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
	  $(call pnr_final_command,$(LAYOUT),$(NETLIST),$(FUNC_SDC),flow/report_routed.tcl) || exit 1; \
	  cat $(LAYOUT)/final_$${mode}_summary.txt; done

# GDS from the final DEF and the platform's cell layouts
# The register files have no layout of their own and stay empty cells.
KLAYOUT := klayout
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(KEYS)/gds.key: $(LAYOUT)/final.def flow/15_gds.py
$(LAYOUT)/final.gds: $(KEYS)/gds.key
	@echo gds; $(KLAYOUT) -zz -r flow/15_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(LAYOUT)/final.def -rd top=pce \
	  -rd lefs="$(TECH_LEF) $(FINAL_CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(LAYOUT)/15_gds.log 2>&1

# Picture of the routed layout
routed-picture: $(LAYOUT)/routed.png

$(LAYOUT)/routed.png: $(LAYOUT)/final.def flow/picture_routed.tcl
	@echo picture; PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(call open_layout_command,flow/picture_routed.tcl) > $(LAYOUT)/routed_picture.log 2>&1

# The README's picture is a smaller copy of the routed one, and is committed
.PHONY: readme-picture
readme-picture: $(LAYOUT)/routed.png
	convert $< -resize 1000x -colors 128 PNG8:doc/images/pce_routed.png

# Floorplan picture of the README, from the final DEF: macros by group, units, pins and top straps
.PHONY: floorplan-picture
floorplan-picture: $(LAYOUT)/final.def flow/picture_floorplan.py
	@echo picture; $(layout_views) PICTURE_DEF=$< PICTURE_PNG=doc/images/pce_floorplan.png python3 flow/picture_floorplan.py

# Picture of the standard cells by threshold-voltage flavour, from the final DEF
VT_PICTURE_DEF := $(LAYOUT)/final.def
VT_PICTURE_PNG := doc/images/pce_vt.png

.PHONY: vt-picture
vt-picture: $(VT_PICTURE_DEF) flow/picture_vt.py
	@echo picture; $(layout_views) PICTURE_DEF=$< PICTURE_PNG=$(VT_PICTURE_PNG) python3 flow/picture_vt.py

# Standard-cell leakage of a layout at the sign-off corners, by threshold voltage and group
# Every flavour of every group is read, RVT included, since a layout can hold any of them after a threshold swap.
LEAKAGE_DEF := $(LAYOUT)/final.def
LEAKAGE_SDC := $(FUNC_SDC)
LEAKAGE_CORNERS := SS TT
LEAKAGE_THREADS := 2
LEAKAGE_DIR = $(CHECKS)/leakage
LEAKAGE_BAD_DIR = $(CHECKS)/leakage_bad
leakage_libs = $(foreach flavour,LVT RVT SLVT,$(call cell_libs,$(flavour),$(1))) $(MACRO_LIBS)
LEAKAGE_SS_LIBS := $(call leakage_libs,SS)
LEAKAGE_TT_LIBS := $(call leakage_libs,TT)
LEAKAGE_LEFS := $(TECH_LEF) $(foreach flavour,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)

# One corner of one DEF: DEF, corner, output folder, extra LEF files
leakage_command = LEAKAGE_DEF=$(1) LEAKAGE_CORNER=$(2) LEAKAGE_LIBS="$(LEAKAGE_$(2)_LIBS)" LEAKAGE_LEFS="$(strip $(LEAKAGE_LEFS) $(4))" \
  LEAKAGE_SDC=$(LEAKAGE_SDC) LEAKAGE_REPORT=$(3)/leakage_$(2).txt LEAKAGE_CSV=$(3)/leakage_$(2).csv \
  $(OPENROAD) -no_init -no_splash -threads $(LEAKAGE_THREADS) -exit scripts/leakage.tcl > $(3)/leakage_$(2).log 2>&1

.PHONY: leakage leakage-start leakage-bad

# The corners run side by side. The DEF is no prerequisite, so that a layout is never rebuilt for it, and the
# script fails on a missing one.
leakage: scripts/leakage.tcl
	@rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	@pids=""; $(foreach corner,$(LEAKAGE_CORNERS),($(call leakage_command,$(LEAKAGE_DEF),$(corner),$(LEAKAGE_DIR))) & pids="$$pids $$!";) \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(LEAKAGE_CORNERS); do log=$(LEAKAGE_DIR)/leakage_$$corner.log; \
	    grep '^pass\|^FAIL' $$log | sed "s/^/$$corner /"; \
	    grep -q '^[0-9]* passed, 0 failed$$' $$log || { echo "FAIL leakage $$corner: no result, see $$log"; status=1; }; done; \
	  [ $$status -eq 0 ]
	@{ echo "corner,group,flavour,cells,leakage_uw"; for corner in $(LEAKAGE_CORNERS); do \
	    tail -n +2 $(LEAKAGE_DIR)/leakage_$$corner.csv; done; } > $(LEAKAGE_DIR)/leakage.csv
	@echo "leakage of $(LEAKAGE_DEF), standard cells without tap and fill by flavour, reports in $(LEAKAGE_DIR)"
	@awk -F , -v corners="$(LEAKAGE_CORNERS)" ' \
	  BEGIN { split("sequential combinational clock hold tie tap_fill logic:L logic:R logic:SL logic register_files", order, " "); \
	    split("sequential|combinational|clock tree and gates|hold buffers|tie|tap and fill|standard cells LVT|standard cells RVT|standard cells SLVT|standard cells|register files", title, "|") } \
	  NR > 1 { key = $$2 ($$3 == "all" ? "" : ":" $$3); uw[key, $$1] = $$5; cells[key] = $$4 } \
	  END { count = split(corners, corner, " "); printf "%-22s", ""; for (i = 1; i <= count; i++) printf " %10s", corner[i] " uW"; \
	    printf " %8s\n", "cells"; \
	    for (r = 1; r <= 11; r++) { printf "%-22s", title[r]; for (i = 1; i <= count; i++) printf " %10.3f", uw[order[r], corner[i]]; \
	      printf " %8d\n", cells[order[r]] } }' $(LEAKAGE_DIR)/leakage.csv

# Leakage of the filled layout before the threshold-voltage swap, which is release 1.0's layout
leakage-start:
	@$(MAKE) --no-print-directory leakage LEAKAGE_DEF=$(LAYOUT)/14_final.def LEAKAGE_DIR=$(CHECKS)/leakage_start

# A missing DEF must fail, and so must a DEF with a tap turned into a decap and an inverter into a master that only
# an extra LEF defines, on each of those instances.
leakage-bad: scripts/leakage.tcl tests/cases/leakage_bad.tcl
	@rm -rf $(LEAKAGE_BAD_DIR) && mkdir -p $(LEAKAGE_BAD_DIR)/missing $(LEAKAGE_BAD_DIR)/faulty
	@if $(call leakage_command,$(LEAKAGE_BAD_DIR)/missing.def,SS,$(LEAKAGE_BAD_DIR)/missing); then \
	  echo "leakage passed a missing DEF"; exit 1; fi
	@grep -q '^FAIL input: .*missing.def is missing' $(LEAKAGE_BAD_DIR)/missing/leakage_SS.log \
	  || { echo "leakage missed the missing DEF"; exit 1; }
	@tclsh tests/cases/leakage_bad.tcl $(LEAKAGE_DEF) $(LEAKAGE_BAD_DIR) > $(LEAKAGE_BAD_DIR)/case.log 2>&1 \
	  || { cat $(LEAKAGE_BAD_DIR)/case.log; exit 1; }
	@if $(call leakage_command,$(LEAKAGE_BAD_DIR)/leakage_bad.def,SS,$(LEAKAGE_BAD_DIR)/faulty,$(LEAKAGE_BAD_DIR)/extra.lef); then \
	  echo "leakage passed cells without Liberty"; exit 1; fi
	@for name in $$(cat $(LEAKAGE_BAD_DIR)/expected); do \
	  grep '^FAIL liberty:' $(LEAKAGE_BAD_DIR)/faulty/leakage_SS.log | grep -qF " $$name (" \
	    || { echo "leakage missed $$name"; exit 1; }; done
	@grep -h '^FAIL\|passed, ' $(LEAKAGE_BAD_DIR)/missing/leakage_SS.log $(LEAKAGE_BAD_DIR)/faulty/leakage_SS.log

# The check of the swaps must stop on a list that names the wrong master for a cell. It runs at the fast corner on
# the filled layout and its parasitics, which the stage left in the layout folder.
VT_CHECK_BAD = $(CHECKS)/vt_check_bad

.PHONY: vt-check-bad
vt-check-bad: flow/15_vt_check.tcl tests/cases/vt_check_bad.tcl
	@rm -rf $(VT_CHECK_BAD) && mkdir -p $(VT_CHECK_BAD)
	@for file in 14_final.def 14_final.open.spef; do ln -s $(abspath $(LAYOUT))/$$file $(VT_CHECK_BAD)/$$file; done
	@tclsh tests/cases/vt_check_bad.tcl $(VT_SWAPS) $(VT_CHECK_BAD)
	@if $(layout_views) LIB_FILES="$(FINAL_FAST_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(VT_CHECK_BAD) \
	  SDC_FILE=$(FUNC_SDC) VT_CORNER=fast VT_SWAPS_IN=$(VT_CHECK_BAD)/swaps.txt VT_SWAPS_OUT=$(VT_CHECK_BAD)/checked.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(OPEN_THREADS) -exit flow/15_vt_check.tcl > $(VT_CHECK_BAD)/check.log 2>&1; then \
	  echo "swap check passed a list with a wrong master"; exit 1; fi
	@grep -F "$$(cat $(VT_CHECK_BAD)/expected)" $(VT_CHECK_BAD)/check.log || { tail -n 5 $(VT_CHECK_BAD)/check.log; exit 1; }

# Threshold-voltage swaps of the final layout by flavour, unit and cell type
VT_SWAPS := $(LAYOUT)/15_vt_checked.txt

.PHONY: vt-swaps vt-swaps-bad
vt-swaps: $(VT_SWAPS) scripts/vt_swaps.py
	@mkdir -p $(CHECKS)
	@python3 scripts/vt_swaps.py $(VT_SWAPS) > $(CHECKS)/vt_swaps.txt || { cat $(CHECKS)/vt_swaps.txt; exit 1; }
	@cat $(CHECKS)/vt_swaps.txt

# A list whose second line swaps a cell for another function must fail on that line
vt-swaps-bad: scripts/vt_swaps.py tests/cases/vt_swaps_bad.txt
	@mkdir -p $(CHECKS)
	@if python3 scripts/vt_swaps.py tests/cases/vt_swaps_bad.txt > $(CHECKS)/vt_swaps_bad.txt 2>&1; then \
	  echo "swap table passed a swap between two functions"; exit 1; fi
	@grep '^FAIL swaps: line 2 ' $(CHECKS)/vt_swaps_bad.txt

# Sign-off
# One whole run at a time on this machine, since the checks of each run share its memory.
SIGNOFF_CONFIG := signoff/pce.toml

# make signoff signs off both levels, one after the other: pce, the layout of release 1.1, and pce_eco, its ECO to
# release 1.2. Each runs the whole command on its final layout, then the project's own checks on that layout. Every
# step runs even after one has failed, and each level's figures are gathered in its checks folder, figures.txt.
FINAL_CHECKS := build/checks/final
FINAL_STEPS := check-reset-x check-floorplan check-slvt check-scan-shift clock-report lane-bank-table worst-paths \
  equivalence check-views pin-order leakage leakage-start vt-swaps
FINAL_STEP_VARIABLES := CHECK_DEF=$(LAYOUT)/final.def CHECK_SPEF=$(LAYOUT)/13_eco.spef
FINAL_FIGURES = $(LAYOUT)/final_summary.txt $(FINAL_CHECKS)/timing/clocks.txt $(FINAL_CHECKS)/timing/lane_bank.csv \
  $(FINAL_CHECKS)/timing/paths.txt $(FINAL_CHECKS)/leakage.log $(FINAL_CHECKS)/leakage-start.log $(FINAL_CHECKS)/vt-swaps.log
SIGNOFF_THREADS := 4
# --record renews the record of the level's figures under runs/, for the speed grade alone with FAST_SIGNOFF_FLAGS
SIGNOFF_FLAGS :=
FAST_SIGNOFF_FLAGS :=

# One level: configuration, checks folder, steps, the variables that point the steps at its layout, figure files.
# The text is expanded once, by call, so the shell's variables take a single escape.
define signoff_level
	@rm -rf $(2) && mkdir -p $(2)
	@signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) $(1) > $(2)/signoff.log 2>&1; \
	  tail -n 1 $(2)/signoff.log
	$(call own_checks,$(1),$(2),$(3),$(4),$(5))
endef

define own_checks
	@failed=""; verdict="$$(tail -n 1 $(2)/signoff.log 2>/dev/null)"; \
	  case "$$verdict" in "SIGNOFF PASS" | "SIGNOFF PASS "*) ;; *) failed="$$failed signoff" ;; esac; \
	  for step in $(3); do \
	    if $(MAKE) --no-print-directory $(4) CHECKS=$(2) $$step > $(2)/$$step.log 2>&1; then echo "pass $$step"; \
	    else echo "FAIL $$step: see $(2)/$$step.log"; failed="$$failed $$step"; fi; done; \
	  { echo "signoff: $$verdict"; grep -h '^figures:' $(2)/signoff.log; \
	    grep -h '^pass\|^FAIL\|passed, \|Verdict' $(addprefix $(2)/,$(addsuffix .log,$(3))); \
	    cat $(5); \
	  } > $(2)/figures.txt 2>&1; \
	  echo "figures in $(2)/figures.txt"; \
	  if [ -n "$$failed" ]; then echo "make signoff $(notdir $(basename $(1))) failed:$$failed"; exit 1; fi
endef

# The levels' layouts and views are built first, side by side under make -j (prerequisites at the end of this
# file), and then signed off one at a time
.PHONY: signoff-pce signoff-eco
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-pce || status=1; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	  $(MAKE) --no-print-directory signoff-fast || status=1; \
	  exit $$status

signoff-pce: $(LAYOUT)/final.gds views
	$(call signoff_level,$(SIGNOFF_CONFIG),$(FINAL_CHECKS),$(FINAL_STEPS),$(FINAL_STEP_VARIABLES),$(FINAL_FIGURES))

signoff-early: $(LAYOUT)/9_detail_place.def
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $<

signoff-slack: $(LAYOUT)/final.def
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff-slack

signoff-layout: $(LAYOUT)/final.def
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna --out build/signoff-layout

# Project checks
CHECKS := build/checks
SCAN_CHAINS := $(LAYOUT)/scan_chains.txt
MODEL_FILES := $(sort $(wildcard models/*.sv))
MACRO_MODELS := $(sort $(wildcard models/fakeregfile_*.sv))
BENCH_FILES := tb/pce_model_pkg.sv tb/pce_pages_pkg.sv tb/pce_tb.sv
LANE_COUNTS := 3 4 5 6

.PHONY: lanes check-reset-x check-reset-x-bad check-slvt check-slvt-bad check-scan-shift check-scan-shift-bad \
  check-flow-reports check-flow-reports-bad clock-report lane-bank-table equivalence tool-commands

# Short bench run at each lane count of design review R1, with the RTL's assertions
lanes:
	@mkdir -p $(CHECKS)/lanes
	@failed=0; for lanes in $(LANE_COUNTS); do \
	  log=$(CHECKS)/lanes/lanes_$$lanes.log; \
	  if $(call lanes_sim_command,$$lanes,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES),$$log) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	    echo "pass lanes $$lanes: $$(grep -m 1 'pages, .* cycles' $$log)"; \
	  else echo "FAIL lanes $$lanes: see $$log"; failed=$$((failed + 1)); fi; done; \
	  echo "$$(($(words $(LANE_COUNTS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# Four-state reset check: no control output unknown after both resets
reset_x = $(call reset_sim_command,reset_x_tb,$(1) $(MODEL_FILES) scripts/reset_x_tb.sv,$(2))

check-reset-x:
	@mkdir -p $(CHECKS)/reset
	@$(call reset_x,$(CHECK_RTL_FILES),$(CHECKS)/reset/reset_x.log); status=$$?; \
	  grep '^pass\|^FAIL\|passed, ' $(CHECKS)/reset/reset_x.log; \
	  [ $$status -eq 0 ] && grep -q '^[0-9]* passed, 0 failed$$' $(CHECKS)/reset/reset_x.log

# The same check on a copy of the RTL with one reset removed must fail, on that output
check-reset-x-bad: tests/cases/reset_x_bad.tcl
	@tclsh tests/cases/reset_x_bad.tcl rtl $(CHECKS)/reset_bad/rtl
	@if $(call reset_x,$(patsubst rtl/%,$(CHECKS)/reset_bad/rtl/%,$(RTL_FILES)),$(CHECKS)/reset_bad/reset_x.log); then \
	  echo "reset check passed an RTL with a reset removed"; exit 1; fi
	@for name in $$(cat $(CHECKS)/reset_bad/rtl/expected); do \
	  grep -q "^FAIL $$name:" $(CHECKS)/reset_bad/reset_x.log || { echo "reset check missed $$name"; exit 1; }; done
	@grep '^FAIL\|passed, ' $(CHECKS)/reset_bad/reset_x.log

# SLVT share of the placed cells
check-slvt: $(CHECK_DEF)
	@tclsh scripts/vt_share.tcl $<

check-slvt-bad: $(CHECK_DEF) tests/cases/slvt_bad.tcl
	@mkdir -p $(CHECKS)/slvt_bad
	@tclsh tests/cases/slvt_bad.tcl $< $(CHECKS)/slvt_bad/slvt_bad.def
	@if tclsh scripts/vt_share.tcl $(CHECKS)/slvt_bad/slvt_bad.def > $(CHECKS)/slvt_bad/vt_share.log; then \
	  echo "SLVT check passed a layout with too many SLVT cells"; exit 1; fi
	@grep '^FAIL slvt_share:' $(CHECKS)/slvt_bad/vt_share.log

# Scan shift through every chain of the netlist of a DEF, with chain lengths from the stitching report
scan_shift = mkdir -p $(2) \
  && NETLIST_DEF=$(1) NETLIST_OUT=$(2)/netlist.v $(call open_layout_command,scripts/write_netlist.tcl) > $(2)/netlist.log 2>&1 \
  && tclsh scripts/cell_models.tcl $(2)/netlist.v $(CELL_MODEL_DIR) $(2)/cells.v \
  && $(call netlist_sim_command,scan_shift_tb,$(2)/netlist.v $(2)/cells.v $(MACRO_MODELS) scripts/scan_shift_tb.sv \
       $$(awk '/^chain / {printf "+length%d=%d ", $$2, $$4}' $(SCAN_CHAINS)),$(2)/scan_shift.log)

check-scan-shift: $(CHECK_DEF) $(SCAN_CHAINS)
	@$(call scan_shift,$(CHECK_DEF),$(CHECKS)/scan); status=$$?; \
	  grep '^pass\|^FAIL\|passed, ' $(CHECKS)/scan/scan_shift.log; \
	  [ $$status -eq 0 ] && grep -q '^16 passed, 0 failed$$' $(CHECKS)/scan/scan_shift.log

# A layout whose chain 7 skips a flop must fail on chain 7 alone
check-scan-shift-bad: $(CHECK_DEF) $(SCAN_CHAINS) tests/cases/scan_chain_bad.tcl
	@mkdir -p $(CHECKS)/scan_bad
	@CASE_IN=$(CHECK_DEF) CASE_OUT=$(CHECKS)/scan_bad/scan_bad.def \
	  $(call open_layout_command,tests/cases/scan_chain_bad.tcl) > $(CHECKS)/scan_bad/case.log 2>&1
	@if $(call scan_shift,$(CHECKS)/scan_bad/scan_bad.def,$(CHECKS)/scan_bad); then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	@grep -q '^FAIL chain 7:' $(CHECKS)/scan_bad/scan_shift.log && grep -q '^15 passed, 1 failed$$' $(CHECKS)/scan_bad/scan_shift.log \
	  || { echo "scan shift did not fail on chain 7 alone"; exit 1; }
	@grep '^FAIL\|passed, ' $(CHECKS)/scan_bad/scan_shift.log

# Failing conditions of the flow through placement: constraints, unconstrained endpoints, macros, supply
check-flow-reports: $(CHECK_DEF) $(LAYOUT)/timing_func.txt $(LAYOUT)/timing_shift.txt
	@tclsh scripts/check_flow_reports.tcl $(LAYOUT)

check-flow-reports-bad: $(CHECK_DEF) $(LAYOUT)/timing_func.txt $(LAYOUT)/timing_shift.txt tests/cases/flow_reports_bad.tcl
	@tclsh tests/cases/flow_reports_bad.tcl $(LAYOUT) $(CHECKS)/flow_reports_bad
	@if tclsh scripts/check_flow_reports.tcl $(CHECKS)/flow_reports_bad > $(CHECKS)/flow_reports_bad.log; then \
	  echo "flow report check passed faulty reports"; exit 1; fi
	@for rule in $$(cat $(CHECKS)/flow_reports_bad/expected); do \
	  grep -qF "FAIL $$rule:" $(CHECKS)/flow_reports_bad.log || { echo "flow report check missed $$rule"; exit 1; }; done
	@grep '^FAIL\|passed, ' $(CHECKS)/flow_reports_bad.log

# Clock latency and skew, port register skew and the lane-to-bank table of the layout in CHECK_DEF
clock-report: $(CHECKS)/timing/clocks.txt
	@cat $<

lane-bank-table: $(CHECKS)/timing/lane_bank.csv
	@cat $<

# The table takes setup from the slow corner and hold from the fast one, each from a session of its own.
$(CHECKS)/timing/clocks.txt $(CHECKS)/timing/lane_bank.csv &: $(CHECK_DEF) $(CHECK_SDC) scripts/clock_lane_report.tcl
	@mkdir -p $(CHECKS)/timing
	@rm -f $(CHECKS)/timing/clocks.txt
	@(REPORT_DEF=$(CHECK_DEF) REPORT_SDC=$(CHECK_SDC) REPORT_SPEF=$(CHECK_SPEF) \
	  REPORT_CLOCKS=$(CHECKS)/timing/clocks_slow.txt REPORT_LANES=$(CHECKS)/timing/lane_bank_slow.csv \
	  $(call open_timing_command,scripts/clock_lane_report.tcl) > $(CHECKS)/timing/report.log 2>&1) & slow=$$!; \
	  (REPORT_DEF=$(CHECK_DEF) REPORT_SDC=$(CHECK_SDC) REPORT_SPEF=$(CHECK_SPEF) REPORT_LIB_FILES="$(FINAL_FAST_LIB_FILES)" \
	  REPORT_CLOCKS=$(CHECKS)/timing/clocks_fast.txt REPORT_LANES=$(CHECKS)/timing/lane_bank_fast.csv \
	  $(call open_timing_command,scripts/clock_lane_report.tcl) > $(CHECKS)/timing/report_fast.log 2>&1) & fast=$$!; \
	  wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	  [ $$slow_status -eq 0 ] || { grep '^FAIL\|rror' $(CHECKS)/timing/report.log; exit 1; }; \
	  [ $$fast_status -eq 0 ] || { grep '^FAIL\|rror' $(CHECKS)/timing/report_fast.log; exit 1; }
	@paste -d , $(CHECKS)/timing/lane_bank_slow.csv $(CHECKS)/timing/lane_bank_fast.csv | awk -F , ' \
	  NR == 1 { print "lane,bank,request_setup_ss_ps,crossbar_setup_ss_ps,address_setup_ss_ps,return_setup_ss_ps,worst_setup_ss_ps,worst_hold_ff_ps,latency_cycles"; next } \
	  $$1 != $$10 || $$2 != $$11 || $$9 != $$18 { bad = 1; print "FAIL lane table: lane " $$1 ", bank " $$2 " differs between the corners" } \
	  { print $$1 "," $$2 "," $$3 "," $$4 "," $$5 "," $$6 "," $$7 "," $$17 "," $$9 } \
	  END { if (NR != 33) { bad = 1; print "FAIL lane table: " NR - 1 " of 32 pairs" } exit bad }' > $(CHECKS)/timing/lane_bank.csv \
	  || { grep '^FAIL' $(CHECKS)/timing/lane_bank.csv; exit 1; }
	@cp $(CHECKS)/timing/clocks_slow.txt $(CHECKS)/timing/clocks.txt

# Worst paths of the sign-off run: setup at the slow corner, hold at the fast one, one corner per session
# The run's files are taken by wildcard, so that a missing one reaches the script, which fails on it by name.
SIGNOFF_RUN := build/signoff/pce
PATHS_INPUTS = $(wildcard $(SIGNOFF_RUN)/layout/final.odb $(SIGNOFF_RUN)/parasitics/SS.spef \
  $(SIGNOFF_RUN)/parasitics/FF.spef $(SIGNOFF_RUN)/report.json)
PATHS_PORT_GROUP :=
worst_paths = PATHS_CORNER=$(1) PATHS_SIDE=$(2) PATHS_LIBS="$(3)" PATHS_SPEF=$(4) PATHS_FIGURES=$(5) PATHS_OUT=$(6) \
  PATHS_PORT_GROUP="$(PATHS_PORT_GROUP)" \
  PATHS_LAYOUT=$(SIGNOFF_RUN)/layout/final.odb PATHS_SDC=$(CHECK_SDC) \
  $(call open_timing_command,scripts/worst_paths.tcl) > $(basename $(6)).log 2>&1
paths_failed = { grep -h '^FAIL' $(1) $(basename $(1)).log | sort -u; exit 1; }

.PHONY: worst-paths worst-paths-bad

worst-paths: $(CHECKS)/timing/paths.txt
	@cat $<

$(CHECKS)/timing/paths.txt: $(PATHS_INPUTS) $(CHECK_SDC) scripts/worst_paths.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@($(call worst_paths,SS,setup,$(FINAL_SS_LIBS) $(MACRO_LIBS),$(SIGNOFF_RUN)/parasitics/SS.spef,$(SIGNOFF_RUN)/report.json,$(@D)/paths_SS.txt)) & slow=$$!; \
	  ($(call worst_paths,FF,hold,$(FINAL_FF_LIBS) $(MACRO_LIBS),$(SIGNOFF_RUN)/parasitics/FF.spef,$(SIGNOFF_RUN)/report.json,$(@D)/paths_FF.txt)) & fast=$$!; \
	  wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	  [ $$slow_status -eq 0 ] || $(call paths_failed,$(@D)/paths_SS.txt); \
	  [ $$fast_status -eq 0 ] || $(call paths_failed,$(@D)/paths_FF.txt)
	@cat $(@D)/paths_SS.txt $(@D)/paths_FF.txt > $@

# The same script must fail on a missing SPEF, and on sign-off figures that disagree with the timing by 1 ps
worst-paths-bad: $(PATHS_INPUTS) $(CHECK_SDC) scripts/worst_paths.tcl tests/cases/worst_paths_bad.tcl
	@mkdir -p $(CHECKS)/paths_bad
	@if $(call worst_paths,SS,setup,$(FINAL_SS_LIBS) $(MACRO_LIBS),$(CHECKS)/paths_bad/missing.spef,$(SIGNOFF_RUN)/report.json,$(CHECKS)/paths_bad/missing_spef.txt); then \
	  echo "worst paths passed without a SPEF"; exit 1; fi
	@grep -q '^FAIL input: .*missing.spef is missing' $(CHECKS)/paths_bad/missing_spef.txt || { echo "worst paths missed the SPEF"; exit 1; }
	@tclsh tests/cases/worst_paths_bad.tcl $(SIGNOFF_RUN)/report.json $(CHECKS)/paths_bad/report.json
	@if $(call worst_paths,SS,setup,$(FINAL_SS_LIBS) $(MACRO_LIBS),$(SIGNOFF_RUN)/parasitics/SS.spef,$(CHECKS)/paths_bad/report.json,$(CHECKS)/paths_bad/figure.txt); then \
	  echo "worst paths passed a sign-off figure 1 ps away"; exit 1; fi
	@grep -q '^FAIL func setup at SS, worst of all: .* differs from sign-off' $(CHECKS)/paths_bad/figure.txt \
	  || { echo "worst paths missed the sign-off figure"; exit 1; }
	@grep -h '^FAIL' $(CHECKS)/paths_bad/missing_spef.txt $(CHECKS)/paths_bad/figure.txt

# Equivalence of the placed netlist with the RTL, which passes only on a proof
equivalence: $(CHECK_DEF)
	@rm -rf $(CHECKS)/equivalence && mkdir -p $(CHECKS)/equivalence/inputs
	@NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$(CHECKS)/equivalence/placed.v \
	  $(call open_layout_command,scripts/write_netlist.tcl) > $(CHECKS)/equivalence/netlist.log 2>&1
	@tclsh scripts/remove_port.tcl $(CHECKS)/equivalence/placed.v scan_out $(CHECKS)/equivalence/inputs/netlist.v
	@$(call reference_command,$(CHECK_RTL_FILES),$(CHECKS)/equivalence/inputs/reference.v,$(CHECKS)/equivalence/reference.log)
	@if [ -d $(SYNTH_STAGES) ]; then cp -r $(SYNTH_STAGES) $(CHECKS)/equivalence/inputs/stages; \
	  else echo "no synthesis stages in $(SYNTH_STAGES), so the search has no hints"; fi
	@$(call equivalence_command,$(CHECKS)/equivalence); status=$$?; \
	  grep -o 'Verdict: [^:]*: [^;]*' $(CHECKS)/equivalence/run.log || echo "no verdict in $(CHECKS)/equivalence/run.log"; \
	  [ $$status -eq 0 ]

# Commands of the tools, for CI to find them before it starts
tool-commands:
	@echo $(TOOL_COMMANDS)

# Release 1.2 as an ECO on release 1.1's final layout
# The RTL and the bench stay frozen. eco/ holds the change as patches, which are applied to copies under build/eco.
ECO := build/eco
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL_FILES))
ECO_BENCH_FILES := $(patsubst tb/%,$(ECO)/tb/%,$(BENCH_FILES))
ECO_NETLIST := $(ECO)/synth/synth.v

.PHONY: eco-rtl eco-bench eco-synth
eco-rtl: $(ECO)/rtl/patched
eco-bench: $(ECO)/tb/patched
eco-synth: $(ECO_NETLIST)

$(KEYS)/eco_rtl.key: $(wildcard rtl/*.sv) eco/rtl.patch
$(ECO)/rtl/patched: $(KEYS)/eco_rtl.key
	@rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	@patch --fuzz=0 --no-backup-if-mismatch -s -d $(ECO) -p1 < eco/rtl.patch
	@cd $(ECO) && sha256sum rtl/*.sv > rtl/patched.new && mv rtl/patched.new rtl/patched

$(KEYS)/eco_bench.key: $(shell find tb -type f) eco/bench.patch
$(ECO)/tb/patched: $(KEYS)/eco_bench.key
	@rm -rf $(ECO)/tb && mkdir -p $(ECO) && cp -r tb $(ECO)/tb
	@patch --fuzz=0 --no-backup-if-mismatch -s -d $(ECO) -p1 < eco/bench.patch
	@cd $(ECO) && find tb -type f ! -name patched -print0 | sort -z | xargs -0 sha256sum > tb/patched.new && mv tb/patched.new tb/patched

$(KEYS)/eco_synth.key: $(ECO)/rtl/patched $(SYNTH_SCRIPT) tools/tools.mk $(FUNC_SDC)
$(ECO_NETLIST): $(KEYS)/eco_synth.key
	@mkdir -p $(ECO)/synth
	@echo synthesis eco; $(call synth_command,$(ECO)/synth,pce,$(ECO_RTL_FILES),$(FUNC_SDC))

# The ECO stages, from release 1.1's final layout: the changed registers' cones in the patched netlist, their
# import with placement and global route, detailed route, and repair and fill
ECO_LAYOUT := $(ECO)/layout
ECO_START := $(LAYOUT)/final.odb
ECO_REGISTERS := eco/registers.txt
ECO_COMMON := $(ROUTE_COMMON) flow/eco_common.tcl
eco_stage = FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
  ECO_START=$(ECO_START) ECO_CONES=$(ECO_LAYOUT)/cones.txt \
  $(call pnr_final_command,$(ECO_LAYOUT),$(ECO_NETLIST),$(FUNC_SDC),flow/$(1).tcl)

.PHONY: eco-edit
eco-edit: $(ECO_LAYOUT)/20_eco_edit.def

$(ECO_LAYOUT)/cones.txt: $(ECO_NETLIST) $(ECO_REGISTERS) flow/eco_cones.py
	@mkdir -p $(@D)
	@python3 flow/eco_cones.py $(ECO_NETLIST) $(ECO_REGISTERS) $@

$(KEYS)/20_eco_edit.key: flow/20_eco_edit.tcl $(ECO_COMMON) $(ECO_LAYOUT)/cones.txt $(LAYOUT)/final.def
$(ECO_LAYOUT)/20_eco_edit.def: $(KEYS)/20_eco_edit.key
	@mkdir -p $(ECO_LAYOUT)
	@echo layout 20_eco_edit; $(call eco_stage,20_eco_edit)

.PHONY: eco-route eco-final
eco-route: $(ECO_LAYOUT)/21_eco_route.def
eco-final: $(ECO_LAYOUT)/final.def

$(KEYS)/21_eco_route.key: flow/21_eco_route.tcl $(ECO_COMMON) $(ECO_LAYOUT)/20_eco_edit.def
$(ECO_LAYOUT)/21_eco_route.def: $(KEYS)/21_eco_route.key
	@echo layout 21_eco_route; $(call eco_stage,21_eco_route)

$(KEYS)/22_eco_final.key: flow/22_eco_final.tcl $(ECO_COMMON) $(ECO_LAYOUT)/21_eco_route.def
$(ECO_LAYOUT)/final.def: $(KEYS)/22_eco_final.key
	@echo layout 22_eco_final; $(call eco_stage,22_eco_final)

# Release 1.4, level pce_eco: release 1.2's function with the encode budget, synthesized and laid out afresh at
# 1.0 GHz in release 1.2's outline, pins and supply grid. Release 1.2's ECO stages above still build its layout,
# which the drop-in checks of levels pce_eco and pce_fast start from.
RATE := build/rate
RATE_RTL_FILES := $(patsubst rtl/%,$(RATE)/rtl/%,$(RTL_FILES))
RATE_BENCH_FILES := $(patsubst tb/%,$(RATE)/tb/%,$(BENCH_FILES))
RATE_SETTINGS := flow/settings_pce_eco.tcl
RATE_NETLIST := $(RATE)/synth/synth.v
RATE_LAYOUT := $(RATE)/layout
RATE_COMMON := flow/common.tcl flow/settings.tcl $(RATE_SETTINGS) tools/tools.mk $(FUNC_SDC)
RATE_ROUTE_COMMON := $(RATE_COMMON) flow/corners.tcl

.PHONY: rate-rtl rate-bench rate-synth rate-place rate-timing-place rate-route rate-final rate-lanes rate-lanes-bad
rate-rtl: $(RATE)/rtl/patched
rate-bench: $(RATE)/tb/patched
rate-synth: $(RATE_NETLIST)
rate-place: $(RATE_LAYOUT)/9_detail_place.def
rate-route: $(RATE_LAYOUT)/12_detail_route.def
rate-final: $(RATE_LAYOUT)/final.def

# The encode budget's patches, applied over release 1.2's
$(KEYS)/rate_rtl.key: $(ECO)/rtl/patched eco/rate.patch
$(RATE)/rtl/patched: $(KEYS)/rate_rtl.key
	@rm -rf $(RATE)/rtl && mkdir -p $(RATE) && cp -r $(ECO)/rtl $(RATE)/rtl && rm $(RATE)/rtl/patched
	@patch --fuzz=0 --no-backup-if-mismatch -s -d $(RATE) -p1 < eco/rate.patch
	@cd $(RATE) && sha256sum rtl/*.sv > rtl/patched.new && mv rtl/patched.new rtl/patched

$(KEYS)/rate_bench.key: $(ECO)/tb/patched eco/rate_bench.patch
$(RATE)/tb/patched: $(KEYS)/rate_bench.key
	@rm -rf $(RATE)/tb && mkdir -p $(RATE) && cp -r $(ECO)/tb $(RATE)/tb && rm $(RATE)/tb/patched
	@patch --fuzz=0 --no-backup-if-mismatch -s -d $(RATE) -p1 < eco/rate_bench.patch
	@cd $(RATE) && find tb -type f ! -name patched -print0 | sort -z | xargs -0 sha256sum > tb/patched.new && mv tb/patched.new tb/patched

# Short bench runs and the one-bank page stream at every lane count
RATE_LANE_TESTS := lanes_short one_bank

rate-lanes: $(RATE)/rtl/patched $(RATE)/tb/patched
	@mkdir -p $(CHECKS)/rate_lanes
	@failed=0; for lanes in $(LANE_COUNTS); do for test in $(RATE_LANE_TESTS); do \
	  log=$(CHECKS)/rate_lanes/$${test}_$$lanes.log; \
	  if $(call bench_sim_command,$$lanes,$(RATE_RTL_FILES) $(MODEL_FILES) $(RATE_BENCH_FILES),$$test,$$log) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	    echo "pass $$test $$lanes lanes: $$(grep -m 1 'pages, .* cycles\|completion intervals' $$log)"; \
	  else echo "FAIL $$test $$lanes lanes: see $$log"; failed=$$((failed + 1)); fi; done; done; \
	  echo "$$(($(words $(LANE_COUNTS)) * $(words $(RATE_LANE_TESTS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# The one-bank stream on release 1.2's RTL must fail at four lanes, on the completion interval
rate-lanes-bad: $(ECO)/rtl/patched $(RATE)/tb/patched
	@mkdir -p $(CHECKS)/rate_lanes_bad
	@log=$(CHECKS)/rate_lanes_bad/one_bank_4.log; \
	  if $(call bench_sim_command,4,$(ECO_RTL_FILES) $(MODEL_FILES) $(RATE_BENCH_FILES),one_bank,$$log) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "one-bank stream passed release 1.2's RTL"; exit 1; fi; \
	  grep -m 1 'completion intervals above 800 cycles at 4 lanes' $$log

$(KEYS)/rate_synth.key: $(RATE)/rtl/patched $(SYNTH_SCRIPT) tools/tools.mk $(FUNC_SDC)
$(RATE_NETLIST): $(KEYS)/rate_synth.key
	@mkdir -p $(RATE)/synth
	@echo synthesis pce_eco; $(call synth_command,$(RATE)/synth,pce,$(RATE_RTL_FILES),$(FUNC_SDC))

define rate_stage
$(KEYS)/rate_$(1).key: $(or $(4),flow/$(1).tcl) $(3) $(2)
$(RATE_LAYOUT)/$(1).def: $(KEYS)/rate_$(1).key
	@mkdir -p $(RATE_LAYOUT)
	@echo layout pce_eco $(1); LEVEL_SETTINGS=$(RATE_SETTINGS) \
	  FAST_LIB_FILES="$(FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  $$(call pnr_command,$(RATE_LAYOUT),$(RATE_NETLIST),$(FUNC_SDC),$(or $(4),flow/$(1).tcl))
endef

$(eval $(call rate_stage,1_floorplan,$(RATE_NETLIST),$(RATE_COMMON)))
$(eval $(call rate_stage,2_macros,$(RATE_LAYOUT)/1_floorplan.def,$(RATE_COMMON)))
$(eval $(call rate_stage,3_pins,$(RATE_LAYOUT)/2_macros.def $(PIN_ORDER_DOC),$(RATE_COMMON),flow/3_pins_from_order.tcl))
$(eval $(call rate_stage,4_grid,$(RATE_LAYOUT)/3_pins.def,$(RATE_COMMON)))
$(eval $(call rate_stage,5_taps,$(RATE_LAYOUT)/4_grid.def,$(RATE_COMMON)))
$(eval $(call rate_stage,6_scan_swap,$(RATE_LAYOUT)/5_taps.def,$(RATE_COMMON)))
$(eval $(call rate_stage,7_global_place,$(RATE_LAYOUT)/6_scan_swap.def,$(RATE_COMMON)))
$(eval $(call rate_stage,8_scan_stitch,$(RATE_LAYOUT)/7_global_place.def,$(RATE_COMMON)))
$(eval $(call rate_stage,9_detail_place,$(RATE_LAYOUT)/8_scan_stitch.def,$(RATE_COMMON)))
$(eval $(call rate_stage,10_clock_tree,$(RATE_LAYOUT)/9_detail_place.def,$(RATE_ROUTE_COMMON)))
$(eval $(call rate_stage,11_global_route,$(RATE_LAYOUT)/10_clock_tree.def,$(RATE_ROUTE_COMMON)))
$(eval $(call rate_stage,12_detail_route,$(RATE_LAYOUT)/11_global_route.def,$(RATE_ROUTE_COMMON)))
$(eval $(call rate_stage,13_eco,$(RATE_LAYOUT)/12_detail_route.def,$(RATE_ROUTE_COMMON)))
$(eval $(call rate_stage,14_final,$(RATE_LAYOUT)/13_eco.def,$(RATE_ROUTE_COMMON)))

# Timing at placement, both modes, slow corner
rate-timing-place: $(RATE_LAYOUT)/timing_func.txt $(RATE_LAYOUT)/timing_shift.txt

$(RATE_LAYOUT)/timing_func.txt: $(RATE_LAYOUT)/9_detail_place.def $(FUNC_SDC) flow/report_timing.tcl
$(RATE_LAYOUT)/timing_shift.txt: $(RATE_LAYOUT)/9_detail_place.def $(SHIFT_SDC) flow/report_timing.tcl
$(RATE_LAYOUT)/timing_%.txt:
	@echo timing pce_eco $*; LEVEL_SETTINGS=$(RATE_SETTINGS) TIMING_STAGE=9_detail_place TIMING_MODE=$* \
	  TIMING_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) \
	  $(call pnr_command,$(RATE_LAYOUT),$(RATE_NETLIST),$(FUNC_SDC),flow/report_timing.tcl)
	@cat $@

# Threshold-voltage swap of the filled layout, as for level pce
rate_vt_stage = LEVEL_SETTINGS=$(RATE_SETTINGS) FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
  $(call pnr_final_command,$(RATE_LAYOUT),$(RATE_NETLIST),$(FUNC_SDC),flow/$(1).tcl)
rate_vt_check = LEVEL_SETTINGS=$(RATE_SETTINGS) $(layout_views) LIB_FILES="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(RATE_LAYOUT) SDC_FILE=$(FUNC_SDC) VT_CORNER=$(1) VT_SWAPS_IN=$(RATE_LAYOUT)/$(3) VT_SWAPS_OUT=$(RATE_LAYOUT)/$(4) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/15_vt_check.tcl > $(RATE_LAYOUT)/15_vt_check_$(1).log 2>&1

$(KEYS)/rate_15_vt_swap.key: $(VT_SWAP_SCRIPTS) $(RATE_ROUTE_COMMON) $(RATE_LAYOUT)/14_final.def
$(RATE_LAYOUT)/final.def: $(KEYS)/rate_15_vt_swap.key
	@echo layout pce_eco 15_vt_hold; $(call rate_vt_stage,15_vt_hold)
	@echo layout pce_eco 15_vt_swap; $(call rate_vt_stage,15_vt_swap)
	@echo layout pce_eco 15_vt_check slow; $(call rate_vt_check,slow,$(FINAL_LAYOUT_LIBS),15_vt_swap_cells.txt,15_vt_checked_slow.txt)
	@echo layout pce_eco 15_vt_check fast; $(call rate_vt_check,fast,$(FINAL_FAST_LIB_FILES),15_vt_checked_slow.txt,15_vt_checked.txt)
	@echo layout pce_eco 15_vt_apply; $(call rate_vt_stage,15_vt_apply)

# GDS and hand-off views, made as those of release 1.1, under build/rate/views
RATE_VIEWS := $(RATE)/views
RATE_VIEW_SDC := $(RATE_VIEWS)/func_without_drivers.sdc

.PHONY: rate-gds rate-views
rate-gds: $(RATE_LAYOUT)/final.gds
rate-views: $(RATE_LAYOUT)/final.gds $(RATE_VIEWS)/pce.lef $(foreach corner,$(VIEW_CORNERS),$(RATE_VIEWS)/$(corner)/pce.lib)

$(KEYS)/rate_gds.key: $(RATE_LAYOUT)/final.def flow/15_gds.py
$(RATE_LAYOUT)/final.gds: $(KEYS)/rate_gds.key
	@echo gds pce_eco; $(KLAYOUT) -zz -r flow/15_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(RATE_LAYOUT)/final.def -rd top=pce \
	  -rd lefs="$(TECH_LEF) $(FINAL_CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(RATE_LAYOUT)/15_gds.log 2>&1

$(KEYS)/rate_views.key: flow/16_views.tcl $(RATE_COMMON) $(SHIFT_SDC) $(RATE_LAYOUT)/final.def
$(RATE_VIEWS)/pce.lef $(RATE_VIEWS)/pce.v $(RATE_VIEWS)/pce_func.sdc $(RATE_VIEWS)/pce_shift.sdc &: $(KEYS)/rate_views.key
	@mkdir -p $(RATE_VIEWS)
	@echo views pce_eco; LEVEL_SETTINGS=$(RATE_SETTINGS) FINAL_DATABASE=$(RATE_LAYOUT)/final.odb MODE_SDC_FILES="$(FUNC_SDC) $(SHIFT_SDC)" \
	  $(call pnr_final_command,$(RATE_VIEWS),$(RATE_NETLIST),$(FUNC_SDC),flow/16_views.tcl)

$(RATE_VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(KEYS)/rate_timing_view.key: flow/16_timing_view.tcl $(RATE_ROUTE_COMMON) $(RATE_VIEW_SDC) $(RATE_LAYOUT)/final.def
$(RATE_VIEWS)/%/pce.lib $(RATE_VIEWS)/%/pce.spef: $(KEYS)/rate_timing_view.key
	@mkdir -p $(RATE_VIEWS)/$*
	@echo views pce_eco $*; LEVEL_SETTINGS=$(RATE_SETTINGS) FINAL_DATABASE=$(RATE_LAYOUT)/final.odb VIEW_CORNER=$* \
	  FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
	  $(call pnr_final_command,$(RATE_VIEWS)/$*,$(RATE_NETLIST),$(RATE_VIEW_SDC),flow/16_timing_view.tcl)

# Sign-off of release 1.4, level pce_eco, and the project's checks of its final layout
ECO_CONFIG := signoff/pce_eco.toml
ECO_CHECKS := build/checks/eco
ECO_STEPS := check-reset-x check-floorplan check-slvt check-scan-shift clock-report lane-bank-table worst-paths \
  equivalence check-views pin-order leakage vt-swaps rate-lanes
ECO_RESERVED_PORTS := $(foreach bit,29 30 31 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63,desc_data[$(bit)])
ECO_STEP_VARIABLES := CHECK_DEF=$(RATE_LAYOUT)/final.def CHECK_SPEF=$(RATE_LAYOUT)/13_eco.spef \
  LEVEL_SETTINGS=$(RATE_SETTINGS) SCAN_CHAINS=$(RATE_LAYOUT)/scan_chains.txt \
  PATHS_PORT_GROUP="{reserved descriptor inputs} $(ECO_RESERVED_PORTS)" \
  CHECK_RTL_FILES="$(RATE_RTL_FILES)" SYNTH_STAGES=$(RATE)/synth/stages SIGNOFF_RUN=build/signoff/pce_eco \
  CHECK_VIEWS=$(RATE_VIEWS) VIEW_DEF=$(RATE_LAYOUT)/final.def LEAKAGE_DEF=$(RATE_LAYOUT)/final.def \
  VT_SWAPS=$(RATE_LAYOUT)/15_vt_checked.txt
ECO_FIGURES = $(RATE_LAYOUT)/final_summary.txt $(ECO_CHECKS)/timing/clocks.txt $(ECO_CHECKS)/timing/lane_bank.csv \
  $(ECO_CHECKS)/timing/paths.txt $(ECO_CHECKS)/leakage.log $(ECO_CHECKS)/vt-swaps.log $(ECO_CHECKS)/rate-lanes.log

.PHONY: signoff-eco eco-checks rate-signoff-early rate-placed-%
signoff-eco: $(RATE)/rtl/patched $(RATE)/tb/patched $(ECO_LAYOUT)/final.def rate-views
	$(call signoff_level,$(ECO_CONFIG),$(ECO_CHECKS),$(ECO_STEPS),$(ECO_STEP_VARIABLES),$(ECO_FIGURES))

# The project's checks of release 1.4's final layout again, after a sign-off run of the level, whose verdict they read
eco-checks: $(RATE)/rtl/patched $(RATE)/tb/patched rate-views
	$(call own_checks,$(ECO_CONFIG),$(ECO_CHECKS),$(ECO_STEPS),$(ECO_STEP_VARIABLES),$(ECO_FIGURES))

rate-signoff-early: $(RATE)/rtl/patched $(RATE)/tb/patched $(RATE_LAYOUT)/9_detail_place.def
	signoff run -j 4 $(ECO_CONFIG) --early $(RATE_LAYOUT)/9_detail_place.def --out build/signoff-eco-early

# The project's checks of release 1.4's placed layout, which CI runs: make rate-placed-CHECK
RATE_PLACED_VARIABLES := CHECK_DEF=$(RATE_LAYOUT)/9_detail_place.def LEVEL_SETTINGS=$(RATE_SETTINGS) \
  SCAN_CHAINS=$(RATE_LAYOUT)/scan_chains.txt CHECK_RTL_FILES="$(RATE_RTL_FILES)" SYNTH_STAGES=$(RATE)/synth/stages \
  CHECKS=build/checks/rate_placed

rate-placed-%: $(RATE)/rtl/patched $(RATE_LAYOUT)/9_detail_place.def
	@$(MAKE) --no-print-directory $* $(RATE_PLACED_VARIABLES)

# Pictures of release 1.4's final layout: units and straps, and threshold voltages
.PHONY: rate-pictures
rate-pictures: $(RATE_LAYOUT)/final.def flow/picture_floorplan.py flow/picture_vt.py
	@echo picture pce_eco; $(layout_views) PICTURE_DEF=$< PICTURE_PNG=doc/images/pce_eco_1.4.png python3 flow/picture_floorplan.py
	@$(layout_views) PICTURE_DEF=$< PICTURE_PNG=doc/images/pce_eco_1.4_vt.png python3 flow/picture_vt.py

# The speed grade, level pce_fast: release 1.4's RTL laid out afresh at 909 ps in release 1.2's outline, pins and
# supply grid. The RTL is synthesized at the new period, and the layout stages are level pce's, with the level's
# constraints and the settings that it changes.
FAST := build/fast
FAST_SDC := constraints/pce_fast/func.sdc
FAST_SETTINGS := flow/settings_pce_fast.tcl
FAST_NETLIST := $(FAST)/synth/synth.v
FAST_LAYOUT := $(FAST)/layout
FAST_COMMON := flow/common.tcl flow/settings.tcl $(FAST_SETTINGS) tools/tools.mk $(FAST_SDC)
FAST_ROUTE_COMMON := $(FAST_COMMON) flow/corners.tcl

.PHONY: fast-synth fast-floorplan fast-place fast-timing-place fast-cts fast-global-route fast-route fast-final
fast-synth: $(FAST_NETLIST)
fast-floorplan: $(FAST_LAYOUT)/5_taps.def
fast-place: $(FAST_LAYOUT)/9_detail_place.def
fast-cts: $(FAST_LAYOUT)/10_clock_tree.def
fast-global-route: $(FAST_LAYOUT)/11_global_route.def
fast-route: $(FAST_LAYOUT)/12_detail_route.def
fast-final: $(FAST_LAYOUT)/final.def

$(KEYS)/fast_synth.key: $(RATE)/rtl/patched $(SYNTH_SCRIPT) tools/tools.mk $(FAST_SDC)
$(FAST_NETLIST): $(KEYS)/fast_synth.key
	@mkdir -p $(FAST)/synth
	@echo synthesis pce_fast; $(call synth_command,$(FAST)/synth,pce,$(RATE_RTL_FILES),$(FAST_SDC))

# Stage, its input, the common files, and its script where the level has one of its own
define fast_stage
$(KEYS)/fast_$(1).key: $(or $(4),flow/$(1).tcl) $(3) $(2)
$(FAST_LAYOUT)/$(1).def: $(KEYS)/fast_$(1).key
	@mkdir -p $(FAST_LAYOUT)
	@echo layout pce_fast $(1); LEVEL_SETTINGS=$(FAST_SETTINGS) \
	  FAST_LIB_FILES="$(FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	  $$(call pnr_command,$(FAST_LAYOUT),$(FAST_NETLIST),$(FAST_SDC),$(or $(4),flow/$(1).tcl))
endef

$(eval $(call fast_stage,1_floorplan,$(FAST_NETLIST),$(FAST_COMMON)))
$(eval $(call fast_stage,2_macros,$(FAST_LAYOUT)/1_floorplan.def,$(FAST_COMMON)))
# Pins from the committed pin order, which is release 1.2's
$(eval $(call fast_stage,3_pins,$(FAST_LAYOUT)/2_macros.def $(PIN_ORDER_DOC),$(FAST_COMMON),flow/3_pins_from_order.tcl))
$(eval $(call fast_stage,4_grid,$(FAST_LAYOUT)/3_pins.def,$(FAST_COMMON)))
$(eval $(call fast_stage,5_taps,$(FAST_LAYOUT)/4_grid.def,$(FAST_COMMON)))
$(eval $(call fast_stage,6_scan_swap,$(FAST_LAYOUT)/5_taps.def,$(FAST_COMMON)))
$(eval $(call fast_stage,7_global_place,$(FAST_LAYOUT)/6_scan_swap.def,$(FAST_COMMON)))
$(eval $(call fast_stage,8_scan_stitch,$(FAST_LAYOUT)/7_global_place.def,$(FAST_COMMON)))
$(eval $(call fast_stage,9_detail_place,$(FAST_LAYOUT)/8_scan_stitch.def,$(FAST_COMMON)))
$(eval $(call fast_stage,10_clock_tree,$(FAST_LAYOUT)/9_detail_place.def,$(FAST_ROUTE_COMMON)))
$(eval $(call fast_stage,11_global_route,$(FAST_LAYOUT)/10_clock_tree.def,$(FAST_ROUTE_COMMON)))
$(eval $(call fast_stage,12_detail_route,$(FAST_LAYOUT)/11_global_route.def,$(FAST_ROUTE_COMMON)))
$(eval $(call fast_stage,13_eco,$(FAST_LAYOUT)/12_detail_route.def,$(FAST_ROUTE_COMMON)))
$(eval $(call fast_stage,14_final,$(FAST_LAYOUT)/13_eco.def,$(FAST_ROUTE_COMMON)))

# Timing at placement, both modes, slow corner
fast-timing-place: $(FAST_LAYOUT)/timing_func.txt $(FAST_LAYOUT)/timing_shift.txt

$(FAST_LAYOUT)/timing_func.txt: $(FAST_LAYOUT)/9_detail_place.def $(FAST_SDC) flow/report_timing.tcl
$(FAST_LAYOUT)/timing_shift.txt: $(FAST_LAYOUT)/9_detail_place.def $(SHIFT_SDC) flow/report_timing.tcl
$(FAST_LAYOUT)/timing_%.txt:
	@echo timing pce_fast $*; LEVEL_SETTINGS=$(FAST_SETTINGS) TIMING_STAGE=9_detail_place TIMING_MODE=$* \
	  TIMING_SDC=$(if $(filter func,$*),$(FAST_SDC),$(SHIFT_SDC)) \
	  $(call pnr_command,$(FAST_LAYOUT),$(FAST_NETLIST),$(FAST_SDC),flow/report_timing.tcl)
	@cat $@

# Threshold-voltage swap of the filled layout, as for level pce, with the level's guards
fast_vt_stage = LEVEL_SETTINGS=$(FAST_SETTINGS) FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
  $(call pnr_final_command,$(FAST_LAYOUT),$(FAST_NETLIST),$(FAST_SDC),flow/$(1).tcl)
fast_vt_check = LEVEL_SETTINGS=$(FAST_SETTINGS) $(layout_views) LIB_FILES="$(2)" PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(FAST_LAYOUT) SDC_FILE=$(FAST_SDC) VT_CORNER=$(1) VT_SWAPS_IN=$(FAST_LAYOUT)/$(3) VT_SWAPS_OUT=$(FAST_LAYOUT)/$(4) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/15_vt_check.tcl > $(FAST_LAYOUT)/15_vt_check_$(1).log 2>&1

$(KEYS)/fast_15_vt_swap.key: $(VT_SWAP_SCRIPTS) $(FAST_ROUTE_COMMON) $(FAST_LAYOUT)/14_final.def
$(FAST_LAYOUT)/final.def: $(KEYS)/fast_15_vt_swap.key
	@echo layout pce_fast 15_vt_hold; $(call fast_vt_stage,15_vt_hold)
	@echo layout pce_fast 15_vt_swap; $(call fast_vt_stage,15_vt_swap)
	@echo layout pce_fast 15_vt_check slow; $(call fast_vt_check,slow,$(FINAL_LAYOUT_LIBS),15_vt_swap_cells.txt,15_vt_checked_slow.txt)
	@echo layout pce_fast 15_vt_check fast; $(call fast_vt_check,fast,$(FINAL_FAST_LIB_FILES),15_vt_checked_slow.txt,15_vt_checked.txt)
	@echo layout pce_fast 15_vt_apply; $(call fast_vt_stage,15_vt_apply)

# GDS and hand-off views of the speed grade, made as those of release 1.1, under build/fast/views
FAST_VIEWS := $(FAST)/views
FAST_VIEW_SDC := $(FAST_VIEWS)/func_without_drivers.sdc

.PHONY: fast-gds fast-views
fast-gds: $(FAST_LAYOUT)/final.gds
fast-views: $(FAST_LAYOUT)/final.gds $(FAST_VIEWS)/pce.lef $(foreach corner,$(VIEW_CORNERS),$(FAST_VIEWS)/$(corner)/pce.lib)

$(KEYS)/fast_gds.key: $(FAST_LAYOUT)/final.def flow/15_gds.py
$(FAST_LAYOUT)/final.gds: $(KEYS)/fast_gds.key
	@echo gds pce_fast; $(KLAYOUT) -zz -r flow/15_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(FAST_LAYOUT)/final.def -rd top=pce \
	  -rd lefs="$(TECH_LEF) $(FINAL_CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(FAST_LAYOUT)/15_gds.log 2>&1

$(KEYS)/fast_views.key: flow/16_views.tcl $(FAST_COMMON) $(SHIFT_SDC) $(FAST_LAYOUT)/final.def
$(FAST_VIEWS)/pce.lef $(FAST_VIEWS)/pce.v $(FAST_VIEWS)/pce_func.sdc $(FAST_VIEWS)/pce_shift.sdc &: $(KEYS)/fast_views.key
	@mkdir -p $(FAST_VIEWS)
	@echo views pce_fast; LEVEL_SETTINGS=$(FAST_SETTINGS) FINAL_DATABASE=$(FAST_LAYOUT)/final.odb MODE_SDC_FILES="$(FAST_SDC) $(SHIFT_SDC)" \
	  $(call pnr_final_command,$(FAST_VIEWS),$(FAST_NETLIST),$(FAST_SDC),flow/16_views.tcl)

$(FAST_VIEW_SDC): $(FAST_SDC)
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(KEYS)/fast_timing_view.key: flow/16_timing_view.tcl $(FAST_ROUTE_COMMON) $(FAST_VIEW_SDC) $(FAST_LAYOUT)/final.def
$(FAST_VIEWS)/%/pce.lib $(FAST_VIEWS)/%/pce.spef: $(KEYS)/fast_timing_view.key
	@mkdir -p $(FAST_VIEWS)/$*
	@echo views pce_fast $*; LEVEL_SETTINGS=$(FAST_SETTINGS) FINAL_DATABASE=$(FAST_LAYOUT)/final.odb VIEW_CORNER=$* \
	  FAST_LIB_FILES="$(FINAL_FAST_LIB_FILES)" TYPICAL_LIB_FILES="$(FINAL_TYPICAL_LIB_FILES)" \
	  $(call pnr_final_command,$(FAST_VIEWS)/$*,$(FAST_NETLIST),$(FAST_VIEW_SDC),flow/16_timing_view.tcl)

# Sign-off of the speed grade, level pce_fast, and the project's checks of its final layout
FAST_CONFIG := signoff/pce_fast.toml
FAST_CHECKS := build/checks/fast
FAST_STEPS := check-reset-x check-floorplan check-slvt check-scan-shift clock-report lane-bank-table worst-paths \
  equivalence check-views pin-order leakage vt-swaps rate-lanes
FAST_STEP_VARIABLES := CHECK_DEF=$(FAST_LAYOUT)/final.def CHECK_SPEF=$(FAST_LAYOUT)/13_eco.spef CHECK_SDC=$(FAST_SDC) \
  LEVEL_SETTINGS=$(FAST_SETTINGS) SCAN_CHAINS=$(FAST_LAYOUT)/scan_chains.txt \
  CHECK_RTL_FILES="$(RATE_RTL_FILES)" SYNTH_STAGES=$(FAST)/synth/stages SIGNOFF_RUN=build/signoff/pce_fast \
  CHECK_VIEWS=$(FAST_VIEWS) VIEW_DEF=$(FAST_LAYOUT)/final.def LEAKAGE_DEF=$(FAST_LAYOUT)/final.def \
  LEAKAGE_SDC=$(FAST_SDC) VT_SWAPS=$(FAST_LAYOUT)/15_vt_checked.txt
FAST_FIGURES = $(FAST_LAYOUT)/final_summary.txt $(FAST_CHECKS)/timing/clocks.txt $(FAST_CHECKS)/timing/lane_bank.csv \
  $(FAST_CHECKS)/timing/paths.txt $(FAST_CHECKS)/leakage.log $(FAST_CHECKS)/vt-swaps.log $(FAST_CHECKS)/rate-lanes.log

.PHONY: signoff-fast fast-checks fast-signoff-early fast-bench-bad
signoff-fast: SIGNOFF_FLAGS += $(FAST_SIGNOFF_FLAGS)
signoff-fast: $(RATE)/rtl/patched $(RATE)/tb/patched $(ECO_LAYOUT)/final.def fast-views
	$(call signoff_level,$(FAST_CONFIG),$(FAST_CHECKS),$(FAST_STEPS),$(FAST_STEP_VARIABLES),$(FAST_FIGURES))

# The sign-off bench's directed run on release 1.3's RTL, from which the speed grade was built before, must fail on
# the one-bank stream's completion interval at four lanes
fast-bench-bad: $(ECO)/rtl/patched $(RATE)/tb/patched
	@mkdir -p $(CHECKS)/fast_bench_bad
	@log=$(CHECKS)/fast_bench_bad/directed_4.log; \
	  if $(call bench_sim_command,4,$(ECO_RTL_FILES) $(MODEL_FILES) $(RATE_BENCH_FILES),directed,$$log) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "directed passed release 1.3's RTL"; exit 1; fi; \
	  grep -m 1 'completion intervals at 4 lanes' $$log && grep -m 1 'completion intervals above 800 cycles at 4 lanes' $$log

# The project's checks of the speed grade's final layout again, after a sign-off run of the level
fast-checks: $(RATE)/rtl/patched $(RATE)/tb/patched fast-views
	$(call own_checks,$(FAST_CONFIG),$(FAST_CHECKS),$(FAST_STEPS),$(FAST_STEP_VARIABLES),$(FAST_FIGURES))

fast-signoff-early: $(RATE)/rtl/patched $(RATE)/tb/patched $(FAST_LAYOUT)/9_detail_place.def
	signoff run -j 4 $(FAST_CONFIG) --early $(FAST_LAYOUT)/9_detail_place.def --out build/signoff-fast-early

# The project's checks of the speed grade's placed layout, which CI runs: make fast-placed-CHECK, for the checks
# check-floorplan, check-slvt, check-scan-shift, pin-order and equivalence
FAST_PLACED_VARIABLES := CHECK_DEF=$(FAST_LAYOUT)/9_detail_place.def LEVEL_SETTINGS=$(FAST_SETTINGS) \
  SCAN_CHAINS=$(FAST_LAYOUT)/scan_chains.txt CHECK_RTL_FILES="$(RATE_RTL_FILES)" SYNTH_STAGES=$(FAST)/synth/stages \
  CHECKS=build/checks/fast_placed

fast-placed-%: $(RATE)/rtl/patched $(FAST_LAYOUT)/9_detail_place.def
	@$(MAKE) --no-print-directory $* $(FAST_PLACED_VARIABLES)

# Pictures of the speed grade's final layout, committed with its record: units and straps, and threshold voltages
.PHONY: fast-pictures
fast-pictures: $(FAST_LAYOUT)/final.def flow/picture_floorplan.py flow/picture_vt.py
	@echo picture pce_fast; $(layout_views) PICTURE_DEF=$< PICTURE_PNG=doc/images/pce_fast.png python3 flow/picture_floorplan.py
	@$(layout_views) PICTURE_DEF=$< PICTURE_PNG=doc/images/pce_fast_vt.png python3 flow/picture_vt.py

# Everything that make signoff signs off, built before the first sign-off starts
signoff: $(LAYOUT)/final.gds views $(ECO_LAYOUT)/final.def $(RATE)/tb/patched rate-views fast-views
