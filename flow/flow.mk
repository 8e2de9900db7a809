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
FLOW_CONFIG ?= flow/config.mk
THREADS ?= 8

# Bumps of the chip over the block, whose pads feed the M9 straps in sign-off's drop analysis.
BUMP_PITCH ?= 19.44
BUMP_PAD ?= 16
FLOORPLAN_SCRIPTS = $(FLOW_CONFIG) $(addprefix flow/,config.mk plan.tcl pre_floorplan.tcl outline.tcl pins.tcl post_floorplan.tcl vt_policy.tcl \
    sizing.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl layer_rc.tcl power_sources.tcl net_groups.tcl fastroute.tcl)
PLACE_SCRIPTS = $(addprefix flow/,scan_stitch.tcl loop_target.tcl clamp_target.tcl global_place_post.tcl spares.tcl vt_policy.tcl sizing.tcl place_repair.tcl report_timing.tcl)
CTS_SCRIPTS = $(addprefix flow/,cts_pre.tcl cts_post.tcl macro_hold.tcl sram_clocks.tcl sram_taps.tcl clock_balance.tcl clock_balance_run.tcl corner_libs.tcl loop_target.tcl clamp_target.tcl \
    constraints.tcl clock_report.tcl)
GRT_SCRIPTS = $(addprefix flow/,global_route_post.tcl vt_policy.tcl report_timing.tcl)
VIEW_SCRIPTS = $(addprefix flow/,views.tcl views_timing.tcl abstract.tcl corner_libs.tcl layer_rc.tcl)
VIEWS_DIR ?= build/views

# Cells that layout may not use: the platform's weak cells, clock gates beyond those of the RTL,
# DFFHQx4 (no scan twin), negative-edge flops, latches and the slow FAx1.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL* FAx1*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
    VERILOG_FILES=$(CURDIR)/$(FLOW_NETLIST) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    CLAMP_POINTS=$(CURDIR)/$(CLAMP_POINTS) \
    -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

STAGE_DEF = STAGE_DB=$(1).odb STAGE_DEF=$(1).def $(OPENROAD_EXE) -threads $(THREADS) -exit flow/write_def.tcl > $(1).def.log 2>&1
STAGE_TIMING = STAGE_DB=$(1).odb TIMING_CORNER=$(2) TIMING_REPORT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
    TIMING_PARASITICS=$(or $(4),placement) $(if $(5),CLOCK_REPORT=$(5)) SDC_FILE=constraints/rds.sdc SIGNOFF_MODE=func \
    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/report_timing.tcl > $(3).log 2>&1
STAGE_SOURCES = STAGE_DB=$(1).odb POWER_SOURCES=$(2) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) \
    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/power_sources.tcl > $(2).log 2>&1
STAGE_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=$(1).def STAGE_IMAGE=$(2) \
    IMAGE_POWER=$(3) openroad -threads $(THREADS) -no_splash -exit flow/image.tcl > $(2).log 2>&1

.PHONY: floorplan place cts grt route final views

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

# CLAMP POINTS
# Driver pins of the debit subtractor's result bits and of the underflow condition, found by function in
# the synthesized netlist, for the flow's clamp target. A netlist whose RTL already clamps (CLAMP_IN_RTL=1)
# gets an empty list, and its clamp is timed as the loop it is.
CLAMP_POINTS = $(FLOW_RESULTS)/clamp_points.tcl
CLAMP_IN_RTL ?=

$(CLAMP_POINTS): $(FLOW_RESULTS)/1_2_yosys.v scripts/eco_plan.py scripts/eco_netlist.py
	$(if $(CLAMP_IN_RTL),echo "set clamp_bits {}" > $@,$(PYTHON) scripts/eco_plan.py --netlist $< --platform-dir $(PLATFORM_DIR) --points --out $@)

# FLOORPLAN
# Outline, pins, scan swap, macros, taps and power grid, with the grid's feed points for sign-off
# and the nets between unit groups that the plan is drawn from.
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) floorplan
	$(call STAGE_DEF,$(FLOW_RESULTS)/2_floorplan)
	STAGE_DB=$(FLOW_RESULTS)/2_floorplan.odb NET_GROUPS=$(FLOW_REPORTS)/2_net_groups.txt \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/net_groups.tcl > $(FLOW_REPORTS)/2_net_groups.log 2>&1
	$(call STAGE_SOURCES,$(FLOW_RESULTS)/2_floorplan,$(FLOW_WORK)/power_sources.toml)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/2_floorplan,$(FLOW_WORK)/floorplan.png,true)

# PLACEMENT
# First global placement and scan stitching, global placement, repair, detailed placement.
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.def $(CLAMP_POINTS) $(PLACE_SCRIPTS)
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_REPORTS)/3_place_timing_*
	$(ORFS) place
	$(call STAGE_DEF,$(FLOW_RESULTS)/3_place)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/3_place,SS,$(FLOW_REPORTS)/3_place_timing_ss.txt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/3_place,FF,$(FLOW_REPORTS)/3_place_timing_ff.txt)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/3_place,$(FLOW_WORK)/place.png,false)

# CLOCK TREE
# SRAM clock pins off the net, tree, SRAMs onto the register tree, SDC again, setup and hold repair.
cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/3_place.def $(CTS_SCRIPTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_REPORTS)/4_cts_timing_* $(FLOW_REPORTS)/4_cts_clock_*
	$(ORFS) cts
	$(call STAGE_DEF,$(FLOW_RESULTS)/4_cts)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/4_cts,SS,$(FLOW_REPORTS)/4_cts_timing_ss.txt,placement,$(FLOW_REPORTS)/4_cts_clock_ss.txt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/4_cts,FF,$(FLOW_REPORTS)/4_cts_timing_ff.txt,placement,$(FLOW_REPORTS)/4_cts_clock_ff.txt)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/4_cts,$(FLOW_WORK)/cts.png,false)

# GLOBAL ROUTE
# Global route with repair on its parasitics. Detailed routing starts only from a global route
# without overflow. The router writes its congestion report only where gcell edges are over
# capacity, so the reports of an earlier run are removed first.
grt: $(FLOW_RESULTS)/5_1_grt.def

$(FLOW_RESULTS)/5_1_grt.def: $(FLOW_RESULTS)/4_cts.def $(GRT_SCRIPTS)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt-failed.odb $(FLOW_REPORTS)/congestion*.rpt \
	    $(FLOW_REPORTS)/5_1_grt_timing_* $(FLOW_REPORTS)/5_1_grt_clock_*
	$(ORFS) grt
	$(call STAGE_DEF,$(FLOW_RESULTS)/5_1_grt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/5_1_grt,SS,$(FLOW_REPORTS)/5_1_grt_timing_ss.txt,global_routing,$(FLOW_REPORTS)/5_1_grt_clock_ss.txt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/5_1_grt,FF,$(FLOW_REPORTS)/5_1_grt_timing_ff.txt,global_routing,$(FLOW_REPORTS)/5_1_grt_clock_ff.txt)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/5_1_grt,$(FLOW_WORK)/grt.png,false)
	@test -f $(FLOW_RESULTS)/5_1_grt.odb || { echo "grt: no global route"; exit 1; }
	@$(GRT_GATE) $(FLOW_LOGS)/5_1_grt.log $(FLOW_REPORTS)/congestion_final.rpt || { rm -f $@; exit 1; }

# DETAILED ROUTE
# Detailed routing and filler cells, then post-route repair: the threshold policy, clock leaf balance and
# setup and hold repair on extracted parasitics, with incremental routing of the nets that it changes.
# 5_3_fillcell.odb keeps the routed database before the repair and 5_route.odb the one after it. Each routing step
# writes a violation report, which must exist and list nothing.
route: $(FLOW_RESULTS)/5_route.def

REPAIR_HOLD_MARGIN ?= 5
# The scan enable's nets are repaired once more with case analysis lifted, since sign-off limits their slew:
# a staging clock gate's enable read 344.6 ps against 320 on the base of run R35.
REPAIR_CONSTANT_NETS ?= 1
POST_ROUTE_SKEW_TARGET ?= 57
REPAIR_SCRIPTS = $(addprefix flow/,post_route_repair.tcl macro_hold.tcl clock_balance.tcl clock_balance_run.tcl corner_libs.tcl vt_policy.tcl layer_rc.tcl config.mk)
# The threshold policy's settings, from the flow's configuration; a derivative's own lines come last and win.
VT_POLICY_VARS = $(shell sed -n 's/^export \(SLVT_INSTANCES\|VT_PROMOTE_SLACK\) = \(.*\)$$/\1="\2"/p' flow/config.mk $(FLOW_CONFIG))
# The macros' hold margin of a configuration that sets one (macro_hold.tcl).
MACRO_HOLD_MARGIN = $(shell sed -n 's/^export MACRO_HOLD_MARGIN = //p' $(FLOW_CONFIG))

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.def
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_REPORTS)/5_route_drc.rpt
	$(ORFS) route
	@test -f $(FLOW_REPORTS)/5_route_drc.rpt || { echo "route: no violation report from the router"; exit 1; }
	@count=$$(grep -c "violation type" $(FLOW_REPORTS)/5_route_drc.rpt); \
	    echo "route: $$count router violations"; test $$count -eq 0 || { rm -f $@; exit 1; }

$(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/5_3_fillcell.odb $(REPAIR_SCRIPTS)
	rm -f $(FLOW_REPORTS)/5_4_repair_drc.rpt $(FLOW_REPORTS)/5_route_timing_* $(FLOW_REPORTS)/5_route_clock_*
	mkdir -p $(FLOW_LOGS)
	STAGE_DB=$(FLOW_RESULTS)/5_3_fillcell.odb REPAIR_DB=$(FLOW_RESULTS)/5_route.odb \
	    REPAIR_DRC_REPORT=$(CURDIR)/$(FLOW_REPORTS)/5_4_repair_drc.rpt REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	    POST_ROUTE_SKEW_TARGET=$(POST_ROUTE_SKEW_TARGET) MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) \
    REPAIR_CONSTANT_NETS=$(REPAIR_CONSTANT_NETS) \
	    RDS_SDC_FILE=constraints/rds.sdc PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func $(VT_POLICY_VARS) \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/post_route_repair.tcl > $(FLOW_LOGS)/5_4_repair.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_4_repair.log; exit 1; }
	@test -f $(FLOW_REPORTS)/5_4_repair_drc.rpt || { echo "post-route repair: no violation report from the router"; exit 1; }
	@count=$$(grep -c "violation type" $(FLOW_REPORTS)/5_4_repair_drc.rpt); \
	    echo "post-route repair: $$count router violations"; test $$count -eq 0 || exit 1
	@grep "^post-route repair:" $(FLOW_LOGS)/5_4_repair.log
	$(call STAGE_DEF,$(FLOW_RESULTS)/5_route)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/5_route,SS,$(FLOW_REPORTS)/5_route_timing_ss.txt,extraction,$(FLOW_REPORTS)/5_route_clock_ss.txt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/5_route,FF,$(FLOW_REPORTS)/5_route_timing_ff.txt,extraction,$(FLOW_REPORTS)/5_route_clock_ff.txt)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/5_route,$(FLOW_WORK)/route.png,false)

# FINAL
# Final database, DEF for sign-off, netlist and SPEF, and the GDS merged by KLayout with the
# platform's layer map. The SRAMs have no layout, so their cells stay empty in the GDS.
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.def
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final_timing_* \
	    $(FLOW_REPORTS)/6_final_clock_*
	$(ORFS) finish
	$(call STAGE_TIMING,$(FLOW_RESULTS)/6_final,SS,$(FLOW_REPORTS)/6_final_timing_ss.txt,extraction,$(FLOW_REPORTS)/6_final_clock_ss.txt)
	$(call STAGE_TIMING,$(FLOW_RESULTS)/6_final,FF,$(FLOW_REPORTS)/6_final_timing_ff.txt,extraction,$(FLOW_REPORTS)/6_final_clock_ff.txt)
	$(call STAGE_IMAGE,$(FLOW_RESULTS)/6_final,$(FLOW_WORK)/final.png,false)

# HAND-OFF VIEWS
# GDS, abstract LEF and final netlist; a Liberty view, SPEF and timing report in each mode for each
# corner, each corner in sessions of its own; and the constraints of each mode as applied to the final
# layout, with the port budgets resolved, so that they read without the project's scripts. The Liberty
# views are written from the SDC without its driving cells. The corners run side by side.
VIEW_CORNERS = SS TT FF
VIEW_THREADS = $(shell echo $$(( ($(THREADS) + 2) / 3 )))
VIEW_RUN = STAGE_DB=$(FLOW_RESULTS)/6_final.odb TIMING_CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR)

views: $(VIEWS_DIR)/rds.lef

$(VIEWS_DIR)/rds.lef: $(FLOW_RESULTS)/6_final.gds constraints/rds.sdc $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/timing
	grep -v "^ *set_driving_cell" constraints/rds.sdc > $(FLOW_WORK)/views.sdc
	@cmp -s constraints/rds.sdc $(FLOW_WORK)/views.sdc && { echo "views: the SDC has no set_driving_cell line"; exit 1; } || true
	for corner in $(VIEW_CORNERS); do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    { $(call VIEW_RUN,$$corner) VIEW_SDC=$(FLOW_WORK)/views.sdc VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=rds SIGNOFF_MODE=func \
	        $(OPENROAD_EXE) -threads $(VIEW_THREADS) -exit flow/views.tcl > $(FLOW_WORK)/views_$$corner.log 2>&1 \
	      && for mode in func shift; do \
	        $(call VIEW_RUN,$$corner) VIEW_SPEF=$(VIEWS_DIR)/rds_$$lower.spef SDC_FILE=constraints/rds.sdc SIGNOFF_MODE=$$mode \
	        TIMING_REPORT=$(VIEWS_DIR)/timing/rds_$${mode}_$$lower.txt \
	        HANDOFF_SDC=$$(test $$corner = SS && echo $(VIEWS_DIR)/rds_$$mode.sdc) \
	        $(OPENROAD_EXE) -threads $(VIEW_THREADS) -exit flow/views_timing.tcl > $(FLOW_WORK)/views_$${mode}_$$corner.log 2>&1 \
	        || exit 1; done; } & \
	done; \
	status=0; for corner in $(VIEW_CORNERS); do wait -n || status=1; done; \
	test $$status -eq 0 || { tail -5 $(FLOW_WORK)/views_*.log; exit 1; }
	for mode in func shift; do \
	    test -s $(VIEWS_DIR)/rds_$$mode.sdc || { echo "views: no constraints for mode $$mode"; exit 1; }; \
	    ! grep -n "^ *source \|/opt/\|env(" $(VIEWS_DIR)/rds_$$mode.sdc || { echo "views: rds_$$mode.sdc reads outside files"; exit 1; }; \
	    for corner in $(VIEW_CORNERS); do \
	        grep -q "^worst slack max" $(VIEWS_DIR)/timing/rds_$${mode}_$$(echo $$corner | tr A-Z a-z).txt \
	        || { echo "views: no timing report for $$mode at $$corner"; exit 1; }; \
	    done; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/rds.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/rds.v
	STAGE_DB=$(FLOW_RESULTS)/6_final.odb VIEW_LEF=$@ $(OPENROAD_EXE) -threads $(THREADS) -exit flow/abstract.tcl > $(FLOW_WORK)/views_lef.log 2>&1 \
	    || { tail -20 $(FLOW_WORK)/views_lef.log; exit 1; }
	grep -H "^worst slack" $(VIEWS_DIR)/timing/*.txt
	ls -l $(VIEWS_DIR)
