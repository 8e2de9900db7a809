# BORDEAUX-RDS BUILD
# Every result is rebuilt from committed files. build/ may be a link to a cache folder.
SHELL := /bin/bash
.DEFAULT_GOAL := all
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include tools/xcheck.mk
include tools/regs_reset.mk
include tools/latency.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco_metal.mk
include flow/rds96.mk
include tools/mutants.mk
include tools/equiv.mk
include formal/model.mk

.PHONY: all ci model-test bench signoff clean

all: final views

# UNIT TESTS OF THE REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q tests

# FUNCTION: LOCK, DESIGN, BENCH
bench:
	$(SIGNOFF) run signoff/rds.toml --only lock,design,bench

# SIGN-OFF
# All four levels: the base's layout and views, the ECO's on the base's final database, the metal
# revision's on the ECO's final database, and the derivative's on its own outline. The sign-off command and
# the project's own checks run on each final layout, the derivative's drop on the coarser bump grid too, and
# the released revisions' final DEFs are compared with release 1.2's. Every step runs, also after one has
# failed, and the target fails at the end if any did.
SIGNOFF_FLAGS ?=
# The coarser bump grid's drop is measured against sign-off's 2% and misses it, which is no limit of the
# specification. The step counts as failed only when its report lacks the drop of either rail.
GRID_READ = $(PYTHON) -c 'import json, sys; items = {item["name"]: item["text"] for item in \
    json.load(open(sys.argv[1]))["checks"]["ir"]["items"]}; sys.exit(not all(" % " in items.get(name, "") \
    for name in ("drop/VDD", "drop/VSS")))' $(1)
signoff: final views eco-final eco-views eco-synth eco-netlist metal-final metal-views metal-synth metal-netlist \
    rds96-final rds96-views
	status=0; \
	$(SIGNOFF) run signoff/rds.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks flow-check loop-slack equiv CHECK_DEF=$(FLOW_RESULTS)/6_final.def \
	    SCAN_DEF=$(FLOW_RESULTS)/6_final.def EQUIV_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory regs-reset latency sram-hold || status=1; \
	$(SIGNOFF) run signoff/rds_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory sram-hold SRAM_HOLD_LEVEL=rds_eco SRAM_HOLD_RESULTS=$(ECO_RESULTS) || status=1; \
	$(SIGNOFF) run signoff/rds_eco_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-checks || status=1; \
	$(MAKE) --no-print-directory sram-hold SRAM_HOLD_LEVEL=rds_eco_metal SRAM_HOLD_RESULTS=$(METAL_RESULTS) || status=1; \
	$(SIGNOFF) run signoff/rds96.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory rds96-checks || status=1; \
	$(MAKE) --no-print-directory latency LATENCY_DESIGN=build/rds96/design.json LATENCY_DIR=build/checks96/latency \
	    || status=1; \
	$(MAKE) --no-print-directory rds96-ir-grid; $(call GRID_READ,build/ir_grid96/signoff/report.json) || status=1; \
	$(MAKE) --no-print-directory released-check || status=1; \
	test $$status -eq 0

clean:
	rm -rf build/*

# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each *-test target feeds its check a bad input
# and passes only when the check fails on it.
CHECK_DIR ?= build/checks
CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
# The clock tree is judged on the final layout with its extracted parasitics. The tree stage is read from
# its database (TREE_DB=$(FLOW_RESULTS)/4_cts.odb TREE_PARASITICS=placement), whose estimate prices the
# clock wires as the flow does; its DEF alone gives higher wire delays on the clock nets.
TREE_DEF ?= $(FLOW_RESULTS)/6_final.def
TREE_DB ?=
TREE_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
SCAN_DEF ?= $(FLOW_RESULTS)/4_cts.def
SCAN_CHAINS ?= $(FLOW_REPORTS)/3_scan_chains.txt
TREE_RUN = CLOCK_DEF=$(TREE_DEF) CLOCK_DB=$(TREE_DB) CLOCK_PARASITICS=$(TREE_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) \
    SDC_FILE=constraints/rds.sdc SIGNOFF_MODE=func CLOCK_CORNER=$(1) $(2) \
    $(OPENROAD_EXE) -threads $(THREADS) -exit scripts/clock_tree.tcl

.PHONY: checks checks-test floorplan-check floorplan-check-test slvt-share slvt-share-test \
    clock-tree clock-tree-test scan-shift scan-shift-test

checks: floorplan-check slvt-share clock-tree scan-shift xcheck xcheck-netlist
checks-test: floorplan-check-test slvt-share-test clock-tree-test scan-shift-test xcheck-test flow-check-test \
    equiv-test regs-reset-test latency-test

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --config $(FLOW_CONFIG) --netlist $(SYNTH_NETLIST)

floorplan-check-test:
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --config $(FLOW_CONFIG) --netlist $(SYNTH_NETLIST) \
	    --test $(CHECK_DIR)/floorplan

slvt-share:
	$(PYTHON) scripts/slvt_share.py --def $(CHECK_DEF)

slvt-share-test:
	$(PYTHON) scripts/slvt_share.py --netlist tests/cases/slvt_over_limit.v; test $$? -eq 1

clock-tree:
	mkdir -p $(CHECK_DIR)
	$(call TREE_RUN,FF) > $(CHECK_DIR)/clock_tree_ff.log 2>&1; status=$$?; \
	    grep -v "^\[\|^read \|^wrote " $(CHECK_DIR)/clock_tree_ff.log; test $$status -eq 0
	$(call TREE_RUN,SS) > $(CHECK_DIR)/clock_tree_ss.log 2>&1; status=$$?; \
	    grep -v "^\[\|^read \|^wrote " $(CHECK_DIR)/clock_tree_ss.log; test $$status -eq 0

clock-tree-test:
	mkdir -p $(CHECK_DIR)
	$(call TREE_RUN,SS,CLOCK_TEST=$(CHECK_DIR)/clock_tree) > $(CHECK_DIR)/clock_tree_test.log 2>&1; \
	    status=$$?; grep -v "^\[\|^read \|^wrote " $(CHECK_DIR)/clock_tree_test.log; test $$status -eq 0

# The netlist is written from the layout each time, so that it never lags the DEF.
SCAN_NETLIST = NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$(1)/rds.v PLATFORM_DIR=$(PLATFORM_DIR) \
    $(OPENROAD_EXE) -exit scripts/write_netlist.tcl > $(1)/rds.v.log 2>&1 || { tail -5 $(1)/rds.v.log; exit 1; }

scan-shift:
	mkdir -p $(CHECK_DIR)/scan
	$(call SCAN_NETLIST,$(CHECK_DIR)/scan)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_DIR)/scan/rds.v $(if $(SCAN_CHAINS),--chain-report $(SCAN_CHAINS)) \
	    --work $(CHECK_DIR)/scan --threads $(THREADS)

scan-shift-test:
	mkdir -p $(CHECK_DIR)/scan_test
	$(call SCAN_NETLIST,$(CHECK_DIR)/scan_test)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_DIR)/scan_test/rds.v --work $(CHECK_DIR)/scan_test \
	    --threads $(THREADS) --test

# CONTINUOUS INTEGRATION
# Every step runs, also after one has failed, and the flow goes as far as it can. The target fails at
# the end if any step failed. Five lanes run side by side: the base's function, register-block, latency
# and early checks, the ECO's, the metal revision's, the flow of the base through routing followed by the
# layout stages and equivalence of the ECO and of the metal revision, and the 96-connection derivative's.
# Each step's output is kept in build/ci, and printed at the end where the step failed.
CI_DIR ?= build/ci
CI_FUNCTION = lock,design,bench,mutants,coverage
CI_STEP = start=$$SECONDS; echo "== $(1) started"; { $(2); } > $(CI_DIR)/$(1).log 2>&1; status=$$?; \
    printf '%-16s %-4s %5d s\n' $(1) $$(test $$status -eq 0 && echo pass || echo FAIL) $$((SECONDS - start)) \
    | tee -a $(CI_DIR)/summary.txt

# The early run takes the placed DEF of this flow, or the synthesized netlist where placement failed. The
# base's lane waits for the flow lane's placement or its end.
CI_EARLY = while [ ! -f $(CI_DIR)/placed ] && [ ! -f $(CI_DIR)/flow.done ]; do sleep 10; done; \
    placed=$(FLOW_RESULTS)/3_place.def; test $$placed -nt $(FLOW_RESULTS)/1_2_yosys.v || placed=$(SYNTH_NETLIST); \
    $(SIGNOFF) run signoff/rds.toml -j $(THREADS) --early $$placed --out build/signoff/ci-early

# The ECO's early run takes its synthesized netlist, since its layout comes last in the flow lane.
CI_ECO_EARLY = $(SIGNOFF) run signoff/rds_eco.toml -j $(THREADS) --early $(ECO_NETLIST) --out build/signoff/ci-eco-early

CI_BASE_LANE = $(call CI_STEP,model-test,$(PYTHON) -m pytest -q tests); \
    $(call CI_STEP,function,$(SIGNOFF) run signoff/rds.toml -j $(THREADS) --only $(CI_FUNCTION) --out build/signoff/ci-function); \
    $(call CI_STEP,regs-reset,$(MAKE) --no-print-directory regs-reset regs-reset-test); \
    $(call CI_STEP,latency,$(MAKE) --no-print-directory latency latency-test); \
    $(call CI_STEP,early,$(CI_EARLY))

CI_ECO_LANE = $(call CI_STEP,eco-synth,$(MAKE) --no-print-directory eco-rtl eco-synth); \
    $(call CI_STEP,eco-function,$(SIGNOFF) run signoff/rds_eco.toml -j $(THREADS) --only $(CI_FUNCTION) --out build/signoff/ci-eco-function); \
    $(call CI_STEP,eco-early,$(CI_ECO_EARLY))

# The metal revision's early run takes its synthesized netlist, as the ECO's does.
CI_METAL_EARLY = $(SIGNOFF) run signoff/rds_eco_metal.toml -j $(THREADS) --early $(METAL_NETLIST) --out build/signoff/ci-metal-early

CI_METAL_LANE = $(call CI_STEP,metal-synth,$(MAKE) --no-print-directory metal-rtl metal-synth); \
    $(call CI_STEP,metal-function,$(SIGNOFF) run signoff/rds_eco_metal.toml -j $(THREADS) --only $(CI_FUNCTION) --out build/signoff/ci-metal-function); \
    $(call CI_STEP,metal-mutants,$(MAKE) --no-print-directory metal-mutants); \
    $(call CI_STEP,metal-early,$(CI_METAL_EARLY))

CI_FLOW_LANE = $(call CI_STEP,flow,$(MAKE) --no-print-directory synth floorplan place && touch $(CI_DIR)/placed \
        && $(MAKE) --no-print-directory cts grt route); touch $(CI_DIR)/flow.done; \
    $(call CI_STEP,flow-check,$(PYTHON) scripts/check_flow.py --flow $(FLOW_WORK)); \
    $(call CI_STEP,floorplan-check,$(MAKE) --no-print-directory floorplan-check); \
    $(call CI_STEP,equiv,$(MAKE) --no-print-directory equiv); \
    $(call CI_STEP,eco-layout,$(MAKE) --no-print-directory final eco-layout); \
    $(call CI_STEP,eco-equiv,while [ ! -f $(CI_DIR)/eco-synth.log ] || ! grep -q "^eco-synth " $(CI_DIR)/summary.txt; \
        do sleep 10; done; $(MAKE) --no-print-directory eco-equiv-route); \
    $(call CI_STEP,metal-layout,$(MAKE) --no-print-directory eco-final metal-layout); \
    $(call CI_STEP,metal-equiv,while [ ! -f $(CI_DIR)/metal-synth.log ] || ! grep -q "^metal-synth " $(CI_DIR)/summary.txt; \
        do sleep 10; done; $(MAKE) --no-print-directory metal-equiv-route)

# The derivative's lane synthesizes once, then runs its function and early checks beside its flow through
# detailed routing, with the flow, floorplan and scan checks and the equivalence of the routed netlist.
CI_R96_EARLY = while [ ! -f $(CI_DIR)/placed96 ] && [ ! -f $(CI_DIR)/flow96.done ]; do sleep 10; done; \
    placed=$(R96_RESULTS)/3_place.def; test $$placed -nt $(R96_RESULTS)/1_2_yosys.v || placed=$(R96_NETLIST); \
    $(SIGNOFF) run signoff/rds96.toml -j $(THREADS) --early $$placed --out build/signoff/ci-rds96-early

CI_R96_LANE = $(call CI_STEP,rds96-synth,$(MAKE) --no-print-directory rds96-rtl rds96-synth); \
    { $(call CI_STEP,rds96-function,$(SIGNOFF) run signoff/rds96.toml -j $(THREADS) --only $(CI_FUNCTION) \
        --out build/signoff/ci-rds96-function); \
      $(call CI_STEP,rds96-early,$(CI_R96_EARLY)); } & \
    { $(call CI_STEP,rds96-flow,$(MAKE) --no-print-directory rds96-floorplan rds96-place && touch $(CI_DIR)/placed96 \
        && $(MAKE) --no-print-directory rds96-cts rds96-grt rds96-route); touch $(CI_DIR)/flow96.done; \
      $(call CI_STEP,rds96-flow-check,$(PYTHON) scripts/check_flow.py --flow $(R96_WORK)); \
      $(call CI_STEP,rds96-floorplan,$(MAKE) --no-print-directory rds96-floorplan-check); \
      $(call CI_STEP,rds96-equiv,$(MAKE) --no-print-directory rds96-equiv); } & wait

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@{ $(CI_BASE_LANE); } & { $(CI_ECO_LANE); } & { $(CI_METAL_LANE); } & { $(CI_FLOW_LANE); } & { $(CI_R96_LANE); } & wait
	@echo "== summary"; cat $(CI_DIR)/summary.txt; echo "total $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"; \
	    for step in $$(awk '$$2 == "FAIL" {print $$1}' $(CI_DIR)/summary.txt); do \
	        echo "== $$step (last lines)"; tail -30 $(CI_DIR)/$$step.log; done; \
	    test $$(wc -l < $(CI_DIR)/summary.txt) -eq 27 || { echo "ci: not every step reported"; exit 1; }; \
	    ! grep -q FAIL $(CI_DIR)/summary.txt

# RELEASED REVISIONS
# All four levels must rebuild byte for byte as the layouts of run R37 made them
# (runs/release-1.4-def.sha256, written by released-sums from that run's final DEFs). Release 1.2's sums, which
# the three revisions met up to commit e3f4c66, stay in runs/. The test changes one byte of a copy and passes
# only when the compare fails on it.
RELEASED_SUMS = runs/release-1.4-def.sha256
RELEASED_DEFS = $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
    $(R96_RESULTS)/6_final.def
.PHONY: released-check released-check-test released-sums
released-check: final eco-final metal-final rds96-final
	sha256sum -c $(RELEASED_SUMS)

released-sums: final eco-final metal-final rds96-final
	sha256sum $(RELEASED_DEFS) > $(RELEASED_SUMS)

released-check-test: final
	mkdir -p $(CHECK_DIR)/released
	sed '1s/^\(.\)/\1 /' $(FLOW_RESULTS)/6_final.def > $(CHECK_DIR)/released/6_final.def
	sed 's#build/flow/results/asap7/rds/base/#$(CHECK_DIR)/released/#' $(RELEASED_SUMS) | head -1 > $(CHECK_DIR)/released/sums
	! sha256sum -c $(CHECK_DIR)/released/sums
	@echo "released check test: the changed copy fails the compare, as expected"

# FLOW REPORTS
.PHONY: flow-check flow-check-test
flow-check:
	$(PYTHON) scripts/check_flow.py --flow $(FLOW_WORK)

flow-check-test:
	$(PYTHON) scripts/check_flow.py --flow $(FLOW_WORK) --test $(CHECK_DIR)/flow_test

# SUPPLY FEED POINTS
# Sign-off's drop analysis feeds the grid at the bumps; the floorplan stage writes their points.
.PHONY: power-sources
power-sources:
	cp $(FLOW_WORK)/power_sources.toml signoff/rds_power.toml

# COARSER BUMP GRID
# The chip's budget may rest on a coarser bump grid than the feed model of the specification. The drop
# check of the sign-off command is run once with the feed points of such a grid, for the integration notes.
# The ECO's grid is the base's, so both revisions take the feed points of the base's floorplan:
# make ir-grid IR_GRID_CONFIG=signoff/rds_eco.toml IR_GRID_FLOW=build/flow_eco IR_GRID_FEED=build/flow IR_GRID_DIR=build/ir_grid_eco
# The derivative has its own grid and feed file (make rds96-ir-grid).
IR_GRID_PITCH ?= 40
IR_GRID_DIR ?= build/ir_grid
IR_GRID_CONFIG ?= signoff/rds.toml
IR_GRID_FLOW ?= $(FLOW_WORK)
IR_GRID_FEED ?= $(IR_GRID_FLOW)
IR_GRID_POWER ?= signoff/rds_power.toml
.PHONY: ir-grid
ir-grid:
	mkdir -p $(IR_GRID_DIR)
	STAGE_DB=$(IR_GRID_FEED)/results/asap7/rds/base/2_floorplan.odb POWER_SOURCES=$(IR_GRID_DIR)/rds_power.toml \
	    BUMP_PITCH=$(IR_GRID_PITCH) BUMP_PAD=$(BUMP_PAD) $(OPENROAD_EXE) -threads $(THREADS) -exit flow/power_sources.tcl \
	    > $(IR_GRID_DIR)/sources.log 2>&1
	sed 's#"$(IR_GRID_POWER)"#"$(IR_GRID_DIR)/rds_power.toml"#' $(IR_GRID_CONFIG) > $(IR_GRID_DIR)/$(notdir $(IR_GRID_CONFIG))
	grep -q '"$(IR_GRID_DIR)/rds_power.toml"' $(IR_GRID_DIR)/$(notdir $(IR_GRID_CONFIG))
	$(SIGNOFF) run $(IR_GRID_DIR)/$(notdir $(IR_GRID_CONFIG)) --only ir -j $(THREADS) -D flow=$(IR_GRID_FLOW) \
	    --out $(IR_GRID_DIR)/signoff

# GRID TRIALS
# A changed grid (TRIAL_PATCH, a patch of flow/pdn.tcl) is built again on the database of TRIAL_STAGE and
# judged by the drop check alone, with the feed points of the specification's bumps and of the coarser
# grid. The drop check extracts the signal nets for its power, so it needs a routed stage. The signal
# wires stay as they were routed, and the trial's new straps are not checked against them.
TRIAL_PATCH ?=
TRIAL_DIR ?= build/trial
TRIAL_STAGE ?= 6_final
TRIAL_RESULTS = $(TRIAL_DIR)/results/asap7/rds/base
ROWS_HALO_X := $(shell sed -n 's/^export MACRO_ROWS_HALO_X = //p' flow/config.mk)
.PHONY: grid-trial
grid-trial:
	test -n "$(ROWS_HALO_X)"
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_RESULTS)
	cp flow/pdn.tcl $(TRIAL_DIR)/pdn.tcl
	$(if $(TRIAL_PATCH),patch $(TRIAL_DIR)/pdn.tcl < $(TRIAL_PATCH))
	STAGE_DB=$(FLOW_RESULTS)/$(TRIAL_STAGE).odb TRIAL_PDN=$(TRIAL_DIR)/pdn.tcl MACRO_ROWS_HALO_X=$(ROWS_HALO_X) \
	    TRIAL_DB=$(TRIAL_RESULTS)/$(TRIAL_STAGE).odb TRIAL_DEF=$(TRIAL_RESULTS)/$(TRIAL_STAGE).def \
	    $(OPENROAD_EXE) -threads $(THREADS) -exit flow/grid_trial.tcl > $(TRIAL_DIR)/grid.log 2>&1
	status=0; \
	for feed in spec:$(BUMP_PITCH) grid:$(IR_GRID_PITCH); do \
	    name=$${feed%%:*}; \
	    STAGE_DB=$(TRIAL_RESULTS)/$(TRIAL_STAGE).odb POWER_SOURCES=$(TRIAL_DIR)/$${name}_power.toml BUMP_PITCH=$${feed#*:} \
	        BUMP_PAD=$(BUMP_PAD) $(OPENROAD_EXE) -threads 1 -exit flow/power_sources.tcl > $(TRIAL_DIR)/$${name}_sources.log 2>&1 || exit 1; \
	    sed 's#"signoff/rds_power.toml"#"$(TRIAL_DIR)/'$$name'_power.toml"#' signoff/rds.toml > $(TRIAL_DIR)/$${name}.toml; \
	    grep -q "$(TRIAL_DIR)/$${name}_power.toml" $(TRIAL_DIR)/$${name}.toml || exit 1; \
	    $(SIGNOFF) run $(TRIAL_DIR)/$${name}.toml --only ir -j $(THREADS) -D flow=$(TRIAL_DIR) -D layout=$(TRIAL_STAGE) \
	        --out $(TRIAL_DIR)/so_$${name} > $(TRIAL_DIR)/so_$${name}.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "ir" $(TRIAL_DIR)/so_*.log | tail -20; test $$status -eq 0

# LAYOUT PICTURE
# The README's picture, scaled down from the final stage's picture of the flow.
.PHONY: picture
picture:
	convert $(FLOW_WORK)/final.png -resize 800x -strip -colors 128 doc/images/rds_layout.png

# HOLD AT THE SRAM INPUTS
# Hold at FF on the SRAM inputs of a level's final layout, with the FF parasitics of the level's last whole
# sign-off, against the 5 ps of the review table (CR-14) that every base after release 1.3 keeps. The level is
# the base unless SRAM_HOLD_LEVEL and SRAM_HOLD_RESULTS name another. The test sets a limit that no pin meets.
SRAM_HOLD_LEVEL ?= rds
SRAM_HOLD_RESULTS ?= $(FLOW_RESULTS)
SRAM_HOLD_SPEF = build/signoff/$(SRAM_HOLD_LEVEL)/parasitics/FF.spef
SRAM_HOLD_RUN = STAGE_DB=$(SRAM_HOLD_RESULTS)/6_final.odb SPEF=$(SRAM_HOLD_SPEF) SDC_FILE=constraints/rds.sdc \
    SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) MACRO_HOLD_LIMIT=$(1) $(OPENROAD_EXE) -threads $(THREADS) \
    -exit scripts/macro_hold.tcl | grep "^macro hold"; test $${PIPESTATUS[0]} -eq 0
.PHONY: sram-hold sram-hold-test
sram-hold:
	@test -f $(SRAM_HOLD_SPEF) || { echo "macro hold: no sign-off parasitics $(SRAM_HOLD_SPEF)"; exit 1; }
	$(call SRAM_HOLD_RUN,5)

sram-hold-test:
	mkdir -p $(CHECK_DIR)
	{ $(call SRAM_HOLD_RUN,1000); } > $(CHECK_DIR)/sram_hold_test.log 2>&1; test $$? -ne 0
	grep "^macro hold:.* MISS (limit 1000.0 ps)" $(CHECK_DIR)/sram_hold_test.log
	@echo "macro hold test: a limit of 1000 ps fails, as expected"

# WINDOW LOOPS
# Setup slack of both window loops at SS on the final layout, with its extracted parasitics.
.PHONY: loop-slack
loop-slack:
	STAGE_DB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef TIMING_CORNER=SS SDC_FILE=constraints/rds.sdc \
	    SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_EXE) -threads $(THREADS) -exit scripts/loop_slack.tcl \
	    | grep "^loop slack"; test $${PIPESTATUS[0]} -eq 0

# CELL CLASSES
# Cells of a level's layout by class at placement, clock tree, global route and final, with the sinks of the
# final layout's hold buffers (make cell-classes, rds96-cell-classes).
CELL_STAGES = 3_place 4_cts 5_1_grt 5_route 6_final
CELL_CLASSES = $(PYTHON) scripts/cell_classes.py --label $(1) --synth $(2) \
    $(foreach stage,$(CELL_STAGES),--def $(3)/$(stage).def) --hold-endpoints
.PHONY: cell-classes rds96-cell-classes
cell-classes:
	$(call CELL_CLASSES,base,$(SYNTH_NETLIST),$(FLOW_RESULTS))

rds96-cell-classes:
	$(call CELL_CLASSES,rds96,$(R96_NETLIST),$(R96_RESULTS))
