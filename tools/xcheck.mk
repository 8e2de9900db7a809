# FOUR-STATE RESET CHECK
# Poppy runs tests/xcheck_tb.sv from an all-unknown start, on the RTL and on the synthesized netlist, and
# fails when a control output is unknown once the resets have acted.
POPPY ?= poppy
XCHECK_DIR ?= build/checks/xcheck
XCHECK_MACROS = $(sort $(wildcard sim/macros/*.sv))
XCHECK_SIM = $(POPPY) sim --top xcheck_tb --seed 1 --threads 1 --build-threads $(THREADS)

# Exit status and verdict line of a run; $(1) is its log.
XCHECK_VERDICT = status=$$?; grep -E "xcheck" $(1) | head -40; test $$status -eq 0 && grep -q "^xcheck: PASS" $(1)

.PHONY: xcheck xcheck-netlist xcheck-test

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) tests/xcheck_tb.sv sim/cells/ICGx2_ASAP7_75t_SL.sv $(XCHECK_MACROS) $(RTL_FILES) \
	    > $(XCHECK_DIR)/rtl.log 2>&1; $(call XCHECK_VERDICT,$(XCHECK_DIR)/rtl.log)

xcheck-netlist: $(SYNTH_NETLIST)
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) scripts/cell_models.py --netlist $(SYNTH_NETLIST) --out $(XCHECK_DIR)/cells.v
	$(XCHECK_SIM) tests/xcheck_tb.sv $(XCHECK_DIR)/cells.v $(XCHECK_MACROS) $(SYNTH_NETLIST) \
	    > $(XCHECK_DIR)/netlist.log 2>&1; $(call XCHECK_VERDICT,$(XCHECK_DIR)/netlist.log)

# A copy of the RTL whose ahb_irq register has lost its reset must fail on ahb_irq.
xcheck-test:
	rm -rf $(XCHECK_DIR)/bad_rtl
	mkdir -p $(XCHECK_DIR)/bad_rtl
	cp $(RTL_FILES) $(XCHECK_DIR)/bad_rtl/
	sed -i 's/ahb_irq <= 1.b0;/ahb_irq <= ahb_irq;/' $(XCHECK_DIR)/bad_rtl/rds_regs_ahb.sv
	grep -q "ahb_irq <= ahb_irq;" $(XCHECK_DIR)/bad_rtl/rds_regs_ahb.sv
	$(XCHECK_SIM) tests/xcheck_tb.sv sim/cells/ICGx2_ASAP7_75t_SL.sv $(XCHECK_MACROS) \
	    $(addprefix $(XCHECK_DIR)/bad_rtl/,$(notdir $(RTL_FILES))) > $(XCHECK_DIR)/bad_rtl.log 2>&1; \
	    status=$$?; grep -E "xcheck" $(XCHECK_DIR)/bad_rtl.log | head -10; \
	    test $$status -ne 0 && grep -q "ahb_irq is unknown" $(XCHECK_DIR)/bad_rtl.log \
	    && echo "xcheck test: the bad copy fails on ahb_irq, as expected"
