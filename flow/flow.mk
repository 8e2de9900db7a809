# LAYOUT FLOW
# ORFS runs the stages with the hooks of flow/config.mk. The netlist and the constraints are put in
# place here, so ORFS's own synthesis rules never run (make -o).
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rds/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rds/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/rds/base
FLOW_NETLIST ?= build/synth/rds.v
THREADS ?= 8

# Bumps of the chip over the block, whose pads feed the M9 straps in sign-off's drop analysis.
BUMP_PITCH ?= 19.44
BUMP_PAD ?= 16
FLOORPLAN_SCRIPTS = $(addprefix flow/,config.mk plan.tcl pre_floorplan.tcl outline.tcl pins.tcl post_floorplan.tcl vt_policy.tcl \
    sizing.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl layer_rc.tcl power_sources.tcl)
PLACE_SCRIPTS = $(addprefix flow/,scan_stitch.tcl vt_policy.tcl sizing.tcl report_timing.tcl)

# Cells that layout may not use: the platform's weak cells, clock gates beyond those of the RTL,
# DFFHQx4 (no scan twin), negative-edge flops, latches and the slow FAx1.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* FAx1*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
    VERILOG_FILES=$(CURDIR)/$(FLOW_NETLIST) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

STAGE_DEF = STAGE_DB=$(1).odb STAGE_DEF=$(1).def $(OPENROAD_EXE) -threads $(THREADS) -exit flow/write_def.tcl > $(1).def.log 2>&1
STAGE_TIMING = STAGE_DB=$(1).odb TIMING_CORNER=$(2) TIMING_REPORT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
    SDC_FILE=constraints/rds.sdc SIGNOFF_MODE=func $(OPENROAD_EXE) -threads $(THREADS) -exit flow/report_timing.tcl > $(3).log 2>&1
STAGE_SOURCES = STAGE_DB=$(1).odb POWER_SOURCES=$(2) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/power_sources.tcl > $(2).log 2>&1
STAGE_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=$(1).def STAGE_IMAGE=$(2) \
    IMAGE_POWER=$(3) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(2).log 2>&1

.PHONY: floorplan place

# NETLIST AND CONSTRAINTS
# A new netlist or SDC restarts the flow from its first stage.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/rds.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# FLOORPLAN
# Outline, pins, scan swap, macros, taps and power grid, with the grid's feed points for sign-off.
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) floorplan
	$(call STAGE_DEF,$(FLOW_RESULTS)/2_floorplan)
	$(call STAGE_SOURCES,$(FLOW_RESULTS)/2_floorplan,$(FLOW_WORK)/power_sources.toml)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/2_floorplan,$(FLOW_WORK)/floorplan.png,true)

# PLACEMENT
# First global placement and scan stitching, global placement, repair, detailed placement.
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.def $(PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) place
	$(call STAGE_DEF,$(FLOW_RESULTS)/3_place)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/3_place,SS,$(FLOW_REPORTS)/3_place_timing_ss.txt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/3_place,FF,$(FLOW_REPORTS)/3_place_timing_ff.txt)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/3_place,$(FLOW_WORK)/place.png,false)
