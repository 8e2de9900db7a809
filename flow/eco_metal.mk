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
