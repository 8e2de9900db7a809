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

.PHONY: eco-rtl eco-synth eco-netlist eco-plan eco-layout eco-final eco-views eco-equiv eco-equiv-route eco-disturbance eco-disturbance-test \
    eco-checks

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
	sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#' -e 's#"tb/#"$(ECO_DIR)/tb/#' -e 's#"tb"#"$(ECO_DIR)/tb"#' \
	    -e 's#^\( *\)"+test=directed +seed=10"$$#&,\n\1"+test=underflow +seed=11"#' design.json > $@
	grep -q '"+test=underflow +seed=11"' $@

# SYNTHESIS
# The patched RTL, synthesized as the base was. Its netlist is the reference for equivalence.
eco-synth: $(ECO_NETLIST)

# The inner make builds the same file by the synthesis rule, so this rule stays out of it.
ifneq ($(SYNTH_NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_DIR)/design.json tools/synth.tcl $(SYNTH_SDC)
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@
endif

# SYNTHESIS-LEVEL NETLIST
# The base's synthesis netlist with the same kind of gate-level patch, planned on it. The ECO's final netlist
# descends from it as the base's final netlist descends from the base's synthesis netlist, so sign-off's
# equivalence compares the ECO's final netlist with it. The patched RTL's own synthesis above stays the
# reference of the project's equivalence step.
ECO_SYNTH_PATCHED = $(ECO_DIR)/netlist/rds.v
BASE_SYNTH_NETLIST = build/synth/rds.v
eco-netlist: $(ECO_SYNTH_PATCHED)

$(ECO_DIR)/netlist/patch.tcl: $(BASE_SYNTH_NETLIST) scripts/eco_plan.py scripts/eco_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_plan.py --netlist $< --synthesis --platform-dir $(PLATFORM_DIR) --out $@

$(ECO_SYNTH_PATCHED): $(ECO_DIR)/netlist/patch.tcl $(BASE_SYNTH_NETLIST) flow/eco_netlist.tcl
	BASE_NETLIST=$(BASE_SYNTH_NETLIST) ECO_PATCH=$< ECO_NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD_EXE) -exit flow/eco_netlist.tcl > $(@D)/rds.v.log 2>&1 || { tail -5 $(@D)/rds.v.log; exit 1; }
	@grep "^eco netlist:" $(@D)/rds.v.log

# GATE-LEVEL PATCH
eco-plan: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(FLOW_RESULTS)/6_final.v scripts/eco_plan.py scripts/eco_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_plan.py --netlist $< --platform-dir $(PLATFORM_DIR) --out $@

# LAYOUT
# The patch on the base's final database, routed, with setup and hold repaired; then the final stage, the GDS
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
	@awk '/^eco: final/ {final = 1; next} final && /^worst slack (max|min)/ {count++; if ($$4 + 0 < 0) negative = 1} \
	    END {exit !(count == 2 && !negative)}' $(ECO_LOGS)/eco.log \
	    || { echo "eco: negative slack at the end, or no final slack in the log"; exit 1; }
	$(call STAGE_DEF,$(ECO_RESULTS)/5_route)

eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.def
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_WORK) do-finish do-gds
	$(call STAGE_TIMING,$(ECO_RESULTS)/6_final,SS,$(ECO_REPORTS)/6_final_timing_ss.txt,extraction,$(ECO_REPORTS)/6_final_clock_ss.txt)
	$(call STAGE_TIMING,$(ECO_RESULTS)/6_final,FF,$(ECO_REPORTS)/6_final_timing_ff.txt,extraction,$(ECO_REPORTS)/6_final_clock_ff.txt)
	$(call STAGE_IMAGE,$(ECO_RESULTS)/6_final,$(ECO_WORK)/final.png,false)

# The inner make sees the ECO's folder as its flow folder, whose stage rules would rebuild the base's flow
# there, so the ECO's final GDS is marked as built for it, and the views are rebuilt whenever it changes.
ECO_VIEWS_DIR ?= build/views_eco
eco-views: $(ECO_VIEWS_DIR)/rds.lef

ifneq ($(VIEWS_DIR),$(ECO_VIEWS_DIR))
$(ECO_VIEWS_DIR)/rds.lef: $(ECO_RESULTS)/6_final.gds
	rm -rf $(ECO_VIEWS_DIR)
	$(MAKE) --no-print-directory views FLOW_WORK=$(ECO_WORK) VIEWS_DIR=$(ECO_VIEWS_DIR) -o $(ECO_RESULTS)/6_final.gds
endif

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, with the hints of its synthesis. CI proves the netlist
# of the routed ECO database, ahead of the final stage.
eco-equiv: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth \
	    SYNTH_NETLIST=$(ECO_NETLIST) EQUIV_NETLIST=$(ECO_RESULTS)/6_final.v EQUIV_DIR=$(ECO_DIR)/equiv

eco-equiv-route: $(ECO_RESULTS)/5_route.def $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv FLOW_WORK=$(ECO_WORK) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth \
	    SYNTH_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(ECO_DIR)/equiv_route EQUIV_NETLIST=$(ECO_DIR)/equiv_route/5_route.v

# DISTURBANCE
# Instances added, moved, resized and removed against the base's final layout, within the limit of 200.
eco-disturbance: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_disturbance.py --base $(FLOW_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --list $(ECO_REPORTS)/disturbance.txt

eco-disturbance-test: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_disturbance.py --base $(FLOW_RESULTS)/6_final.def --test $(CHECK_DIR)/disturbance

# PROJECT CHECKS ON THE ECO
# The base's checks on the ECO's final layout, netlist and patched RTL. The scan chains are traced in the
# ECO's netlist, since the flow's chain report predates the new flops.
ECO_CHECK_DIR ?= build/checks_eco
eco-checks: $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory eco-disturbance || status=1; \
	$(MAKE) --no-print-directory checks loop-slack FLOW_WORK=$(ECO_WORK) CHECK_DIR=$(ECO_CHECK_DIR) \
	    CHECK_DEF=$(ECO_RESULTS)/6_final.def SCAN_DEF=$(ECO_RESULTS)/6_final.def SCAN_CHAINS= \
	    RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(ECO_NETLIST) \
	    XCHECK_DIR=$(ECO_CHECK_DIR)/xcheck || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	test $$status -eq 0
