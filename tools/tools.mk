# Tool commands and settings of the flow

THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Liberty at the slow corner, LVT first (flops and clock buffers), SLVT beside it
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SS_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FF_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
TT_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Every flavour, for the layout after the threshold-voltage swap and all that reads it
FINAL_SS_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS) $(call cell_libs,RVT,SS)
FINAL_FF_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF) $(call cell_libs,RVT,FF)
FINAL_TT_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(call cell_libs,RVT,TT)
FINAL_CELL_LEFS := $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef

# Cells kept out of synthesis and repair
# Small drive strengths crowd M1 pin access. Scan flops and clock gates come in by the RTL or the scan swap.
# DFFHQx4, DFFLQx4, latches and the set/reset flop have no scan twin. RVT serves only as the port driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SIGNOFF_SDC_DIR := /opt/signoff
synth_command = SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  $(SYNTH) --run-record $(1)/synth_record.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# Layout
PNR := laypnr
OPENROAD := openroad
LAYOUT_LIBS := $(SS_LIBS) $(MACRO_LIBS)
FINAL_LAYOUT_LIBS := $(FINAL_SS_LIBS) $(MACRO_LIBS)
pnr_run = NUM_CORES=$(THREADS) RESULTS_DIR=$(1) DESIGN_NAME=pce NETLIST=$(2) SDC_FILE=$(3) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF="$(5)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(6)" DONT_USE_CELLS="$(DONT_USE)" TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  $(PNR) -exit $(4) > $(1)/$(basename $(notdir $(4))).log 2>&1
pnr_command = $(call pnr_run,$(1),$(2),$(3),$(4),$(CELL_LEFS),$(LAYOUT_LIBS))

# From the threshold-voltage swap on, the layout also holds RVT cells of every group
pnr_final_command = $(call pnr_run,$(1),$(2),$(3),$(4),$(FINAL_CELL_LEFS),$(FINAL_LAYOUT_LIBS))

# Open tools: pictures and the floorplan check read DEF in OpenROAD
layout_views = TECH_LEF=$(TECH_LEF) SC_LEF="$(FINAL_CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)"
open_layout_command = $(layout_views) $(OPENROAD) -no_init -no_splash -exit $(1)
picture_command = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen $(call open_layout_command,flow/picture.tcl) > $(basename $(2)).log 2>&1
check_floorplan_command = CHECK_DEF=$(1) $(call open_layout_command,scripts/check_floorplan.tcl)

# Open timing: the clock and lane report reads DEF, Liberty and SDC in OpenROAD
OPEN_THREADS := 4
open_timing_command = $(layout_views) LIB_FILES="$(FINAL_LAYOUT_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -no_splash -threads $(OPEN_THREADS) -exit $(1)

# Simulation
SIM := poppy
SIM_THREADS := 4
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell

# Registers start at 0, as in the sign-off bench. Several of the RTL's assertions are disabled by !reset_n,
# which is unknown in the first edges of a four-state start, so they would fail before the reset has acted.
lanes_sim_command = $(SIM) sim -DPCE_LANES=$(1) --x-initial 0 --threads 1 --top pce_tb $(2) +test=lanes_short > $(3) 2>&1
bench_sim_command = $(SIM) sim -DPCE_LANES=$(1) --x-initial 0 --threads 1 --top pce_tb $(2) +test=$(3) > $(4) 2>&1

# Four states from an unknown start. The bench judges the outputs itself, and the RTL's assertions are left
# out for the same reason as above.
reset_sim_command = $(SIM) sim --no-assert --threads 1 --top $(1) $(2) > $(3) 2>&1

# Netlist with the kit's cell models, four states, no delays
netlist_sim_command = $(SIM) sim -nospecify --threads $(SIM_THREADS) --top $(1) $(2) > $(3) 2>&1

# Equivalence of the placed netlist, without its scan outputs, against the RTL
# The reference drops the scan outputs, and scan_en is held at 0. The search needs the resets named, since
# without them it finds no relation between the registers.
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
reference_command = $(SYNTH) ref --top pce $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  --findings $(basename $(2)).findings -o $(2) $(1) > $(3) 2>&1
equivalence_job = printf '%s\n' \
  'input_paths:' \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  'verilog_design1_top: pce' \
  'verilog_design2_top: pce' \
  'liberty_files:' \
  $(foreach lib,$(FINAL_SS_LIBS) $(MACRO_LIBS),"  - '$(lib)'") \
  'mode: replace' \
  'golden_x: free' \
  'coarse_cells: true' \
  'clock: [clk, ctl_clk]' \
  'control_rule: off' \
  'constants: {scan_en: 0}' \
  'reset: {rst_n: 0, ctl_rst_n: 0}' \
  'reset_cycles: 4' \
  'budget_wall_s: $(EQUIV_WALL_S)' \
  'threads: $(EQUIV_THREADS)' \
  'report_json: report.json' \
  'log_file: equivalence.log'
# The stages that synthesis writes guide the search. Without them a proof of the placed netlist was not found
# in 1,800 s, and with them it took a minute.
# It refuses a path through a link and inputs in its own folder, so it runs in the real folder with its inputs below.
SYNTH_STAGES = $(SYNTH_DIR)/stages
equivalence_command = { $(equivalence_job); if [ -d $(1)/inputs/stages ]; then echo "hints: ['inputs/stages']"; fi; } > $(1)/job.yaml \
  && (cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1)

# Tools that the project's checks and CI call
TOOL_COMMANDS := $(SYNTH) $(PNR) $(OPENROAD) $(SIM) $(EQUIV)
