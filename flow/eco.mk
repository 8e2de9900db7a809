# UNDERFLOW ECO
# The ECO revision starts from the base's final database and changes it by a script, while the base's
# RTL, scripts and database stay as they are. The RTL and testbench changes are patches in eco/, which
# are applied to copies. The ECO's layout goes through the base's final stage in a work folder of its
# own, with the same folder names, so that sign-off reads either with -D flow=.
ECO_DIR ?= build/eco
ECO_WORK ?= build/flow_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/rds/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/rds/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/rds/base
ECO_RTL_PATCH = eco/underflow_saturate.patch
ECO_TB_PATCH = eco/tb_underflow.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_NETLIST = $(ECO_DIR)/synth/rds.v
ECO_HOLD_MARGIN ?= 5

.PHONY: eco-rtl eco-synth eco-plan eco-layout eco-final eco-views eco-equiv

# RTL AND TESTBENCH
# Copies of rtl/ and tb/ with the patches applied, and a design description that names them.
eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	cp -r tb $(ECO_DIR)/tb
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH)
	sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#' -e 's#"tb/#"$(ECO_DIR)/tb/#' -e 's#"tb"#"$(ECO_DIR)/tb"#' design.json > $@

# SYNTHESIS
# The patched RTL, synthesized as the base was. Its netlist is the reference for equivalence.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DIR)/design.json tools/synth.tcl $(SYNTH_SDC)
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@

# GATE-LEVEL PATCH
eco-plan: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(FLOW_RESULTS)/6_final.v scripts/eco_plan.py scripts/eco_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_plan.py --netlist $< --platform-dir $(PLATFORM_DIR) --out $@

# LAYOUT
# The patch on the base's final database, routed, with hold repaired; then the final stage, the GDS
# and the timing of each corner, as for the base.
eco-layout: $(ECO_RESULTS)/5_route.def

$(ECO_RESULTS)/5_route.def: $(FLOW_RESULTS)/6_final.odb $(ECO_DIR)/patch.tcl flow/eco_apply.tcl flow/layer_rc.tcl \
    flow/vt_policy.tcl
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	STAGE_DB=$(FLOW_RESULTS)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_DB=$(ECO_RESULTS)/5_route.odb \
	    ECO_DRC_REPORT=$(CURDIR)/$(ECO_REPORTS)/eco_drc.rpt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    RDS_SDC_FILE=constraints/rds.sdc PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func $(VT_POLICY_VARS) \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/eco_apply.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	@test -f $(ECO_REPORTS)/eco_drc.rpt || { echo "eco: no violation report from the router"; exit 1; }
	@count=$$(grep -c "violation type" $(ECO_REPORTS)/eco_drc.rpt); \
	    echo "eco: $$count router violations"; test $$count -eq 0 || exit 1
	@grep "^eco:" $(ECO_LOGS)/eco.log
	$(call STAGE_DEF,$(ECO_RESULTS)/5_route)

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.def
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) do-finish do-gds
	$(call STAGE_TIMING,$(ECO_RESULTS)/6_final,SS,$(ECO_REPORTS)/6_final_timing_ss.txt,extraction,$(ECO_REPORTS)/6_final_clock_ss.txt)
	$(call STAGE_TIMING,$(ECO_RESULTS)/6_final,FF,$(ECO_REPORTS)/6_final_timing_ff.txt,extraction,$(ECO_REPORTS)/6_final_clock_ff.txt)
	$(call STAGE_IMAGE,$(ECO_RESULTS)/6_final,$(ECO_WORK)/final.png,false)

eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views FLOW_WORK=$(ECO_WORK) VIEWS_DIR=build/views_eco

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, with the hints of its synthesis.
eco-equiv: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth \
	    EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_DIR=$(ECO_DIR)/equiv
