# 96-CONNECTION DERIVATIVE
# Level rds96 is the metal revision's function at NUM_CONN 96, with 41 macros, laid out on an outline of its
# own. Its RTL and testbench are copies of rtl/ and tb/ with the underflow patches and the metal patches of
# eco/ applied and the top's NUM_CONN default set to 96, so the released sources stay the only ones. Its
# layout runs the flow of flow/flow.mk with the derivative's configuration, in a work folder of its own with
# the same folder names, so that sign-off reads it with -D flow=.
R96_DIR ?= build/rds96
R96_WORK ?= build/flow96
R96_RESULTS = $(R96_WORK)/results/asap7/rds/base
R96_REPORTS = $(R96_WORK)/reports/asap7/rds/base
R96_CONFIG = flow/rds96/config.mk
R96_SOURCES := $(sort $(wildcard rtl/*.sv))
R96_RTL_FILES = $(patsubst rtl/%,$(R96_DIR)/rtl/%,$(R96_SOURCES))
R96_NETLIST = $(R96_DIR)/synth/rds.v
R96_CHECK_DIR ?= build/checks96

.PHONY: rds96-rtl rds96-synth

# RTL AND TESTBENCH
rds96-rtl: $(R96_DIR)/design.json

$(R96_DIR)/design.json: $(R96_SOURCES) $(wildcard tb/*) design.json $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(METAL_RTL_PATCH) \
    $(METAL_TB_PATCH)
	rm -rf $(R96_DIR)/new
	mkdir -p $(R96_DIR)/new
	cp -r rtl $(R96_DIR)/new/rtl
	cp -r tb $(R96_DIR)/new/tb
	patch -d $(R96_DIR)/new -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	patch -d $(R96_DIR)/new -p1 --no-backup-if-mismatch < $(ECO_TB_PATCH)
	patch -d $(R96_DIR)/new -p1 --no-backup-if-mismatch < $(METAL_RTL_PATCH)
	patch -d $(R96_DIR)/new -p1 --no-backup-if-mismatch < $(METAL_TB_PATCH)
	sed -i 's/^\( *parameter int NUM_CONN = \)80$$/\196/' $(R96_DIR)/new/rtl/rds.sv
	grep -q "^ *parameter int NUM_CONN = 96$$" $(R96_DIR)/new/rtl/rds.sv
	@# Files whose content is unchanged keep their dates, so synthesis and layout do not run again for them.
	rsync -rc --delete $(R96_DIR)/new/rtl/ $(R96_DIR)/rtl/
	rsync -rc --delete $(R96_DIR)/new/tb/ $(R96_DIR)/tb/
	rm -rf $(R96_DIR)/new
	sed -e 's#"rtl/#"$(R96_DIR)/rtl/#' -e 's#"tb/#"$(R96_DIR)/tb/#' -e 's#"tb"#"$(R96_DIR)/tb"#' \
	    -e 's#^\( *\)"+test=directed +seed=10"$$#&,\n\1"+test=underflow +seed=11",\n\1"+test=clear +seed=12"#' \
	    design.json > $@
	grep -q '"+test=clear +seed=12"' $@

# SYNTHESIS
# As the base's, with the derivative's RTL.
rds96-synth: $(R96_NETLIST)

# The RTL copies keep their dates while their content stays, so a testbench change does not start
# synthesis and layout again.
$(R96_RTL_FILES): $(R96_DIR)/design.json ;

ifneq ($(SYNTH_NETLIST),$(R96_NETLIST))
$(R96_NETLIST): $(R96_RTL_FILES) tools/synth.tcl $(SYNTH_SDC)
	$(MAKE) --no-print-directory synth RTL_FILES="$(R96_RTL_FILES)" SYNTH_DIR=$(R96_DIR)/synth SYNTH_NETLIST=$@
endif

# LAYOUT
# The stages of flow/flow.mk on the derivative's netlist, configuration and work folder. Post-route clock
# balancing aims lower than the base's 57 ps, since the clock-tree script read 60.1 ps of skew at SS on run
# R31, whose repair had read 54.9 and left the leaves alone.
R96_SKEW_TARGET = 50
R96_FLOW = $(MAKE) --no-print-directory FLOW_WORK=$(R96_WORK) FLOW_NETLIST=$(R96_NETLIST) FLOW_CONFIG=$(R96_CONFIG) \
    VIEWS_DIR=build/views96 CLAMP_IN_RTL=1 REPAIR_CONSTANT_NETS=1 \
    POST_ROUTE_SKEW_TARGET=$(R96_SKEW_TARGET)
R96_STAGES = floorplan place cts grt route final views
.PHONY: $(addprefix rds96-,$(R96_STAGES)) rds96-power-sources

$(addprefix rds96-,$(R96_STAGES)): rds96-%: $(R96_NETLIST)
	$(R96_FLOW) $*

rds96-power-sources:
	cp $(R96_WORK)/power_sources.toml signoff/rds96_power.toml

# COARSER BUMP GRID
# The drop check with the feed points of a 40 um bump grid, on the derivative's own grid and outline.
.PHONY: rds96-ir-grid
rds96-ir-grid:
	$(MAKE) --no-print-directory ir-grid IR_GRID_CONFIG=signoff/rds96.toml IR_GRID_FLOW=$(R96_WORK) \
	    IR_GRID_POWER=signoff/rds96_power.toml IR_GRID_DIR=build/ir_grid96

# PROJECT CHECKS
# The base's checks and equivalence step on the derivative's final layout, RTL and netlist. The floorplan
# check's test feeds it a bad copy of the derivative's placed layout.
R96_CHECK = $(R96_FLOW) RTL_FILES="$(R96_RTL_FILES)" SYNTH_DIR=$(R96_DIR)/synth SYNTH_NETLIST=$(R96_NETLIST) \
    CHECK_DIR=$(R96_CHECK_DIR) XCHECK_DIR=$(R96_CHECK_DIR)/xcheck EQUIV_DIR=build/equiv96
.PHONY: rds96-checks rds96-checks-test rds96-equiv rds96-macro-hold rds96-macro-hold-test
rds96-checks: $(R96_NETLIST)
	$(R96_CHECK) checks flow-check loop-slack equiv CHECK_DEF=$(R96_RESULTS)/6_final.def \
	    SCAN_DEF=$(R96_RESULTS)/6_final.def EQUIV_NETLIST=$(R96_RESULTS)/6_final.v
	$(MAKE) --no-print-directory rds96-macro-hold

# Hold at FF on the SRAM inputs of the final layout, with the FF parasitics of the level's last whole sign-off
# run, against the 5 ps of the review table (CR-14). The test sets a limit that no pin meets.
MACRO_HOLD_SPEF ?= build/signoff/rds96/parasitics/FF.spef
MACRO_HOLD_RUN = STAGE_DB=$(R96_RESULTS)/6_final.odb SPEF=$(MACRO_HOLD_SPEF) SDC_FILE=constraints/rds.sdc SIGNOFF_MODE=func \
    PLATFORM_DIR=$(PLATFORM_DIR) MACRO_HOLD_LIMIT=$(1) $(OPENROAD_EXE) -threads $(THREADS) -exit scripts/macro_hold.tcl \
    | grep "^macro hold"; test $${PIPESTATUS[0]} -eq 0
rds96-macro-hold:
	@test -f $(MACRO_HOLD_SPEF) || { echo "macro hold: no sign-off parasitics $(MACRO_HOLD_SPEF)"; exit 1; }
	$(call MACRO_HOLD_RUN,5)

rds96-macro-hold-test:
	mkdir -p $(R96_CHECK_DIR)
	{ $(call MACRO_HOLD_RUN,1000); } > $(R96_CHECK_DIR)/macro_hold_test.log 2>&1; test $$? -ne 0
	grep "^macro hold:.* MISS (limit 1000.0 ps)" $(R96_CHECK_DIR)/macro_hold_test.log
	@echo "macro hold test: a limit of 1000 ps fails, as expected"

rds96-checks-test: $(R96_NETLIST)
	$(R96_CHECK) floorplan-check-test CHECK_DEF=$(R96_RESULTS)/3_place.def

# The last netlist of the derivative's flow against its RTL.
rds96-equiv: $(R96_NETLIST)
	$(R96_CHECK) equiv

# The floorplan and scan check on the derivative's placed layout.
.PHONY: rds96-floorplan-check
rds96-floorplan-check: $(R96_NETLIST)
	$(R96_CHECK) floorplan-check CHECK_DEF=$(R96_RESULTS)/3_place.def

# CLOCK SPREAD
# Every core_clk sink of the final layout at SS with its extracted parasitics, the tree above it and the
# spread of arrivals by sink group, with the slowest stages of the tree.
.PHONY: rds96-clock-spread
rds96-clock-spread:
	mkdir -p $(R96_CHECK_DIR)
	CLOCK_DB=$(R96_RESULTS)/6_final.odb CLOCK_PARASITICS=$(R96_RESULTS)/6_final.spef CLOCK_CORNER=SS \
	    PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/rds.sdc SINKS_OUT=$(R96_CHECK_DIR)/clock_sinks_ss.csv \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit scripts/clock_sinks.tcl > $(R96_CHECK_DIR)/clock_sinks_ss.log 2>&1 \
	    || { tail -5 $(R96_CHECK_DIR)/clock_sinks_ss.log; exit 1; }
	$(PYTHON) scripts/clock_spread.py $(R96_CHECK_DIR)/clock_sinks_ss.csv

# LAYOUT PICTURE
.PHONY: rds96-picture
rds96-picture:
	convert $(R96_WORK)/final.png -resize 800x -strip -colors 128 doc/images/rds96_layout.png
