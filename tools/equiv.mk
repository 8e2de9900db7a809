# EQUIVALENCE CHECK
# eqcheck proves the last netlist of the flow equal to the RTL, with the stages of synthesis as hints:
# the final netlist, else one written from the last stage database, else the synthesized netlist.
EQCHECK ?= eqcheck
EQUIV_DIR ?= build/equiv
EQUIV_BUDGET_S ?= 900
EQUIV_CLOCKS = core_clk ahb_hclk
EQUIV_SCAN_OUTPUTS = scan_out

# Last stage of the flow whose database is newer than the stage before it, so that a database left
# over from an earlier run is not taken.
EQUIV_STAGE = $(shell previous=$(FLOW_RESULTS)/1_2_yosys.v; last=; \
    for stage in 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final; do \
    test $(FLOW_RESULTS)/$$stage.odb -nt $$previous || break; previous=$(FLOW_RESULTS)/$$stage.odb; last=$$stage; done; \
    echo $$last)
EQUIV_NETLIST ?= $(strip $(if $(filter 6_final,$(EQUIV_STAGE)),$(FLOW_RESULTS)/6_final.v, \
    $(if $(filter 3_place 4_cts 5_1_grt 5_route,$(EQUIV_STAGE)),$(EQUIV_DIR)/$(EQUIV_STAGE).v,$(SYNTH_NETLIST))))

# Slow-corner LVT and SLVT cells and the two SRAMs, as synthesis reads them. eqcheck refuses paths
# through links, so they are resolved.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(realpath $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
    $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
    $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib)

equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
EQUIV_YAML_LIST = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))]

# Netlist of a layout stage, without its taps and fillers.
$(EQUIV_DIR)/%.v: $(FLOW_RESULTS)/%.odb tools/layout_netlist.tcl
	mkdir -p $(@D)
	STAGE_DB=$< NETLIST_OUT=$@ $(LAYPNR) -threads $(THREADS) -exit tools/layout_netlist.tcl > $@.log 2>&1 \
	    || { tail -5 $@.log; rm -f $@; exit 1; }

# JOB
# $(1) is the netlist and $(2) the work folder. eqcheck refuses inputs in its own folder and paths
# through links, so it runs in the real path of $(2) with every input in $(2)/in. The scan outputs
# come off the reference and off a copy of the netlist, since the RTL ties them to zero. Registers
# are free, so the proof holds for registers that the layout copied or merged.
define EQUIV_PREPARE
rm -rf $(2)
mkdir -p $(2)/in
@test -f $(1) || { echo "equiv: missing netlist $(1)"; exit 1; }
@test -f $(SYNTH_DIR)/stages/hints.lec || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
@test $(words $(EQUIV_LIBS)) -eq 12 || { echo "equiv: expected 12 libraries, found $(words $(EQUIV_LIBS))"; exit 1; }
cp -r $(SYNTH_DIR)/stages $(2)/in/stages
$(GATESYN) ref --top rds $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
    --threads $(THREADS) --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
    || { tail -20 $(2)/ref.log; exit 1; }
sed -z $(foreach port,$(EQUIV_SCAN_OUTPUTS),-e 's/\(module rds *.[^;]*\),[[:space:]]*$(port)\b/\1/' \
    -e 's/\boutput \(\[[0-9]*:[0-9]*\] \)\?$(port);/wire \1$(port);/') $(1) > $(2)/in/rds.v
@for port in $(EQUIV_SCAN_OUTPUTS); do \
    sed -n '/^module rds/,/;/p' $(2)/in/rds.v | grep -qw $$port && { echo "equiv: $$port is still a port of $(2)/in/rds.v"; exit 1; }; \
    grep -q "^ *output .*\b$$port;" $(2)/in/rds.v && { echo "equiv: $$port is still an output of $(2)/in/rds.v"; exit 1; }; \
    done; true
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/rds.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'rds'" \
    "verilog_design2_top: 'rds'" \
    "liberty_files: $(call EQUIV_YAML_LIST,$(EQUIV_LIBS))" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: $(call EQUIV_YAML_LIST,$(EQUIV_CLOCKS))" \
    "control_rule: off" \
    "constants: {scan_en: 0, test_mode: 0}" \
    "hints: ['in/stages']" \
    "budget_wall_s: $(EQUIV_BUDGET_S)" \
    "threads: $(THREADS)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'" > $(2)/job.yaml
endef

# Runs the job; the status file holds eqcheck's exit code, of which only 0 is a proof.
define EQUIV_RUN
@echo "equiv: $(1) against the RTL"
cd "$$(realpath $(2))" && start=$$SECONDS; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    echo $$status > status; grep -h "Verdict\|Found difference" eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
    echo "equiv: eqcheck exit $$status after $$((SECONDS - start)) s"
endef

.PHONY: equiv equiv-test

equiv: $(EQUIV_NETLIST)
	$(call EQUIV_PREPARE,$(EQUIV_NETLIST),$(EQUIV_DIR)/run)
	$(call EQUIV_RUN,$(EQUIV_NETLIST),$(EQUIV_DIR)/run)
	@test "$$(cat $(EQUIV_DIR)/run/status)" = 0

# The gate that drives ahb_hrdata[3] turns from a buffer into an inverter, or back, in a copy of the
# netlist. The test passes only when eqcheck finds the difference (exit 1).
EQUIV_TEST_PORT = ahb_hrdata[3]

equiv-test: $(EQUIV_NETLIST)
	$(call EQUIV_PREPARE,$(EQUIV_NETLIST),$(EQUIV_DIR)/test)
	mv $(EQUIV_DIR)/test/in/rds.v $(EQUIV_DIR)/test/in/good.v
	perl -0pe 's/\b(BUF|INV)x\w+?_ASAP7_75t_(S?L)(\s+[^\s;(]+\s*\([^;]*?\.Y\(\Q$(EQUIV_TEST_PORT)\E\))/($$1 eq "BUF" ? "INV" : "BUF") . "x2_ASAP7_75t_$$2$$3"/se' \
	    $(EQUIV_DIR)/test/in/good.v > $(EQUIV_DIR)/test/in/rds.v
	diff $(EQUIV_DIR)/test/in/good.v $(EQUIV_DIR)/test/in/rds.v; test $$? -eq 1
	rm $(EQUIV_DIR)/test/in/good.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/test/in/rds.v,$(EQUIV_DIR)/test)
	@test "$$(cat $(EQUIV_DIR)/test/status)" = 1 && echo "equiv test: the damaged copy fails, as expected"
