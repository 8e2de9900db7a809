# SYNTHESIS AND LAYOUT TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 8

# The ORFS flow in flow/flow.mk runs its stages on this executable.
export OPENROAD_EXE := $(shell command -v $(LAYPNR))

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/rds.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/rds.v

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SIGNOFF_MODE=func \
	    $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# The global-route gate reads the router's own messages.
GRT_GATE = tools/grt_gate.sh
