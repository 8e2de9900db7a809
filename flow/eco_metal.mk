# METAL-ONLY ECO
# The metal revision starts from the underflow revision's final database and changes only its wiring: spare
# gates beside the register block are taken into use and pins are connected again, with no cell added,
# removed, moved or resized. Its RTL and testbench are copies with the underflow patches and then the metal
# patches applied. Its layout goes through the final stage in a work folder of its own, with the same folder
# names, so that sign-off reads it with -D flow=.
METAL_DIR ?= build/metal
METAL_WORK ?= build/flow_metal
METAL_RESULTS = $(METAL_WORK)/results/asap7/rds/base
METAL_REPORTS = $(METAL_WORK)/reports/asap7/rds/base
METAL_LOGS = $(METAL_WORK)/logs/asap7/rds/base
METAL_RTL_PATCH = eco/metal_clear.patch
METAL_TB_PATCH = eco/tb_metal.patch
METAL_RTL_FILES = $(patsubst rtl/%,$(METAL_DIR)/rtl/%,$(RTL_FILES))
METAL_NETLIST = $(METAL_DIR)/synth/rds.v

.PHONY: metal-rtl metal-synth

# RTL AND TESTBENCH
# Copies of rtl/ and tb/ with the underflow patches and then the metal patches applied, and a design
# description that names them and adds the underflow and clearing tests to the bench's runs.
metal-rtl: $(METAL_DIR)/design.json

$(METAL_DIR)/design.json: $(RTL_FILES) $(wildcard tb/*) design.json $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(METAL_RTL_PATCH) \
    $(METAL_TB_PATCH)
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb
	mkdir -p $(METAL_DIR)
	cp -r rtl $(METAL_DIR)/rtl
	cp -r tb $(METAL_DIR)/tb
	patch -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH)
	patch -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(METAL_RTL_PATCH)
	patch -d $(METAL_DIR) -p1 --no-backup-if-mismatch < $(METAL_TB_PATCH)
	sed -e 's#"rtl/#"$(METAL_DIR)/rtl/#' -e 's#"tb/#"$(METAL_DIR)/tb/#' -e 's#"tb"#"$(METAL_DIR)/tb"#' \
	    -e 's#^\( *\)"+test=directed +seed=10"$$#&,\n\1"+test=underflow +seed=11",\n\1"+test=clear +seed=12"#' \
	    design.json > $@
	grep -q '"+test=clear +seed=12"' $@

# SYNTHESIS
# The patched RTL, synthesized as the base was. Its netlist is the reference of the project's equivalence step.
metal-synth: $(METAL_NETLIST)

ifneq ($(SYNTH_NETLIST),$(METAL_NETLIST))
$(METAL_NETLIST): $(METAL_DIR)/design.json tools/synth.tcl $(SYNTH_SDC)
	$(MAKE) --no-print-directory synth RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_DIR)/synth SYNTH_NETLIST=$@
endif

# SYNTHESIS-LEVEL NETLIST
# The underflow revision's synthesis-level netlist with the same change as new gates, planned on it by the
# same script. The metal revision's final netlist descends from it, so sign-off's equivalence compares the
# two. The patched RTL's own synthesis above stays the reference of the project's equivalence step.
METAL_SYNTH_PATCHED = $(METAL_DIR)/netlist/rds.v
.PHONY: metal-netlist metal-plan metal-plan-test metal-layout metal-final metal-views metal-equiv metal-equiv-route metal-checks
metal-netlist: $(METAL_SYNTH_PATCHED)

$(METAL_DIR)/netlist/patch.tcl: $(ECO_SYNTH_PATCHED) scripts/metal_plan.py scripts/eco_plan.py scripts/eco_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/metal_plan.py --netlist $< --synthesis --platform-dir $(PLATFORM_DIR) --out $@

$(METAL_SYNTH_PATCHED): $(METAL_DIR)/netlist/patch.tcl $(ECO_SYNTH_PATCHED) flow/eco_netlist.tcl
	BASE_NETLIST=$(ECO_SYNTH_PATCHED) ECO_PATCH=$< ECO_NETLIST_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(OPENROAD_EXE) -exit flow/eco_netlist.tcl > $(@D)/rds.v.log 2>&1 || { tail -5 $(@D)/rds.v.log; exit 1; }
	@grep "^eco netlist:" $(@D)/rds.v.log

# PLAN
# Gates and reconnections found by function in the underflow revision's final netlist. The test feeds the
# plan's own check a wrong gate and passes only when the check refuses it.
metal-plan: $(METAL_DIR)/patch.tcl

$(METAL_DIR)/patch.tcl: $(ECO_RESULTS)/6_final.v scripts/metal_plan.py scripts/eco_plan.py scripts/eco_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/metal_plan.py --netlist $< --platform-dir $(PLATFORM_DIR) --out $@

metal-plan-test: $(ECO_RESULTS)/6_final.v
	mkdir -p $(METAL_DIR)
	$(PYTHON) scripts/metal_plan.py --netlist $< --platform-dir $(PLATFORM_DIR) --out $(METAL_DIR)/patch_test.tcl --test

# LAYOUT
# Spare gates taken and pins connected again on the underflow revision's final database, and only the
# touched nets routed again. There is no repair: the stage fails if a cell changes, if the router leaves a
# violation or if slack is negative at SS or FF. Then the final stage, the GDS and the timing of each
# corner, as for the other revisions.
metal-layout: $(METAL_RESULTS)/5_route.def

$(METAL_RESULTS)/5_route.def: $(ECO_RESULTS)/6_final.gds $(METAL_DIR)/patch.tcl flow/metal_apply.tcl flow/layer_rc.tcl
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(METAL_RESULTS)/
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	STAGE_DB=$(ECO_RESULTS)/6_final.odb STAGE_SPEF=$(ECO_RESULTS)/6_final.spef METAL_PLAN=$(METAL_DIR)/patch.tcl \
	    METAL_DB=$(METAL_RESULTS)/5_route.odb METAL_DRC_REPORT=$(CURDIR)/$(METAL_REPORTS)/metal_drc.rpt \
	    METAL_REPORT=$(METAL_REPORTS)/metal_spares.txt RDS_SDC_FILE=constraints/rds.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    SIGNOFF_MODE=func $(OPENROAD_EXE) -threads $(THREADS) -exit flow/metal_apply.tcl > $(METAL_LOGS)/metal.log 2>&1 \
	    || { tail -20 $(METAL_LOGS)/metal.log; exit 1; }
	@test -f $(METAL_REPORTS)/metal_drc.rpt || { echo "metal: no violation report from the router"; exit 1; }
	@count=$$(grep -c "violation type" $(METAL_REPORTS)/metal_drc.rpt); \
	    echo "metal: $$count router violations"; test $$count -eq 0 || exit 1
	@grep "^metal:" $(METAL_LOGS)/metal.log
	@awk '/^metal: changed and routed/ {final = 1; next} final && /^worst slack (max|min)/ {count++; if ($$4 + 0 < 0) negative = 1} \
	    END {exit !(count == 2 && !negative)}' $(METAL_LOGS)/metal.log \
	    || { echo "metal: negative slack after the change, or no slack in the log"; exit 1; }
	$(call STAGE_DEF,$(METAL_RESULTS)/5_route)

metal-final: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/5_route.def
	$(ORFS) WORK_HOME=$(CURDIR)/$(METAL_WORK) do-finish do-gds
	$(call STAGE_TIMING,$(METAL_RESULTS)/6_final,SS,$(METAL_REPORTS)/6_final_timing_ss.txt,extraction,$(METAL_REPORTS)/6_final_clock_ss.txt)
	$(call STAGE_TIMING,$(METAL_RESULTS)/6_final,FF,$(METAL_REPORTS)/6_final_timing_ff.txt,extraction,$(METAL_REPORTS)/6_final_clock_ff.txt)
	$(call STAGE_IMAGE,$(METAL_RESULTS)/6_final,$(METAL_WORK)/final.png,false)

# VIEWS
METAL_VIEWS_DIR ?= build/views_metal
metal-views: $(METAL_VIEWS_DIR)/rds.lef

ifneq ($(VIEWS_DIR),$(METAL_VIEWS_DIR))
$(METAL_VIEWS_DIR)/rds.lef: $(METAL_RESULTS)/6_final.gds
	rm -rf $(METAL_VIEWS_DIR)
	$(MAKE) --no-print-directory views FLOW_WORK=$(METAL_WORK) VIEWS_DIR=$(METAL_VIEWS_DIR) -o $(METAL_RESULTS)/6_final.gds
endif

# EQUIVALENCE
# The metal revision's final netlist against its patched RTL, with the hints of its synthesis. CI proves the
# netlist of the routed database, ahead of the final stage.
metal-equiv: $(METAL_RESULTS)/6_final.gds $(METAL_NETLIST)
	$(MAKE) --no-print-directory equiv RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_DIR)/synth \
	    SYNTH_NETLIST=$(METAL_NETLIST) EQUIV_NETLIST=$(METAL_RESULTS)/6_final.v EQUIV_DIR=$(METAL_DIR)/equiv

metal-equiv-route: $(METAL_RESULTS)/5_route.def $(METAL_NETLIST)
	$(MAKE) --no-print-directory equiv FLOW_WORK=$(METAL_WORK) RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_DIR)/synth \
	    SYNTH_NETLIST=$(METAL_NETLIST) EQUIV_DIR=$(METAL_DIR)/equiv_route EQUIV_NETLIST=$(METAL_DIR)/equiv_route/5_route.v

# PROJECT CHECKS ON THE METAL REVISION
# The base's checks on the metal revision's final layout, netlist and patched RTL, with the scan chains traced
# in its netlist.
METAL_CHECK_DIR ?= build/checks_metal
metal-checks: $(METAL_RESULTS)/6_final.gds $(METAL_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory checks loop-slack FLOW_WORK=$(METAL_WORK) CHECK_DIR=$(METAL_CHECK_DIR) \
	    CHECK_DEF=$(METAL_RESULTS)/6_final.def SCAN_DEF=$(METAL_RESULTS)/6_final.def SCAN_CHAINS= \
	    RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_DIR)/synth SYNTH_NETLIST=$(METAL_NETLIST) \
	    XCHECK_DIR=$(METAL_CHECK_DIR)/xcheck || status=1; \
	$(MAKE) --no-print-directory metal-equiv || status=1; \
	test $$status -eq 0

# PICTURE OF THE CHANGED AREA
# The nets that the metal stage touched, its spare cluster's tie net aside, over the cells of the area that
# they cross, for the README beside the release picture.
METAL_AREA ?= 15 12 105 68
.PHONY: metal-picture
metal-picture: $(METAL_RESULTS)/6_final.gds
	nets=$$(awk '/^Nets touched/ {on = 1; next} /^$$/ {on = 0} on {print $$1}' $(METAL_REPORTS)/metal_spares.txt \
	    | grep -v '_tie_lo$$' | tr '\n' ' '); test -n "$$nets"; \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DEF=$(METAL_RESULTS)/6_final.def \
	    STAGE_IMAGE=$(METAL_WORK)/metal_area.png METAL_NETS="$$nets" METAL_AREA="$(METAL_AREA)" \
	    openroad -threads $(THREADS) -no_splash -exit flow/metal_image.tcl > $(METAL_WORK)/metal_area.png.log 2>&1
	convert $(METAL_WORK)/metal_area.png -resize 800x -strip -colors 128 doc/images/rds_metal_area.png

# DRC WINDOWS OVER THE REROUTED NETS
# The share of each touched net's wiring that the DRC windows of the sign-off runs in METAL_DRC_RUNS checked
# (their drc folders). The test feeds the script a malformed line, which it must refuse.
METAL_DRC_RUNS ?= build/signoff/rds_eco_metal/drc
PYTHON_EXE ?= python3
.PHONY: metal-drc-cover metal-drc-cover-test
metal-drc-cover: $(METAL_RESULTS)/6_final.gds
	nets=$$(awk '/^Nets touched/ {on = 1; next} /^$$/ {on = 0} on {print $$1}' $(METAL_REPORTS)/metal_spares.txt \
	    | tr '\n' ' '); test -n "$$nets"; \
	STAGE_DB=$(METAL_RESULTS)/6_final.odb NET_NAMES="$$nets" SHAPES_OUT=$(METAL_REPORTS)/touched_shapes.txt \
	    $(OPENROAD_EXE) -exit flow/net_shapes.tcl > $(METAL_REPORTS)/touched_shapes.log 2>&1
	$(PYTHON_EXE) scripts/drc_windows.py --shapes $(METAL_REPORTS)/touched_shapes.txt $(addprefix --drc ,$(METAL_DRC_RUNS))

metal-drc-cover-test: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(METAL_DIR)
	echo "metal_clear_upper M2 1.0 2.0 3.0" > $(METAL_DIR)/bad_shapes.txt
	$(PYTHON_EXE) scripts/drc_windows.py --shapes $(METAL_DIR)/bad_shapes.txt $(addprefix --drc ,$(METAL_DRC_RUNS)); \
	    test $$? -eq 2
