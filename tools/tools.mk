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
pnr_command = NUM_CORES=$(THREADS) RESULTS_DIR=$(1) DESIGN_NAME=pce NETLIST=$(2) SDC_FILE=$(3) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(LAYOUT_LIBS)" DONT_USE_CELLS="$(DONT_USE)" TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
  $(PNR) -exit $(4) > $(1)/$(basename $(notdir $(4))).log 2>&1

# Open tools: pictures and the floorplan check read DEF in OpenROAD
layout_views = TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)"
open_layout_command = $(layout_views) $(OPENROAD) -no_init -no_splash -exit $(1)
picture_command = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen $(call open_layout_command,flow/picture.tcl) > $(basename $(2)).log 2>&1
check_floorplan_command = CHECK_DEF=$(1) $(call open_layout_command,scripts/check_floorplan.tcl)
