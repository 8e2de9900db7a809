# REGISTER BLOCK RESET ARRIVAL
# Poppy runs tests/regs_reset_tb.sv on the register block, with every resolution of a reset's arrival edge
# that differs between the slave's flops. The stages of the slave's core reset synchronizer are listed among
# those flops when the slave has it.
POPPY ?= poppy
REGS_RESET_DIR ?= build/checks/regs_reset
REGS_RESET_SUPPORT = rtl/rds_regs.sv rtl/rds_regs_core.sv rtl/rds_sync.sv rtl/rds_reset_sync.sv
REGS_RESET_SIM = $(POPPY) sim --top regs_reset_tb --seed 1 --threads 1 --build-threads $(THREADS)

# Simulation of the block with the slave $(1), logged to $(2)
REGS_RESET_RUN = $(REGS_RESET_SIM) $$(grep -q u_core_reset_sync $(1) && echo +define+SAMPLED_CORE_RESET) \
    tests/regs_reset_tb.sv $(1) $(REGS_RESET_SUPPORT) > $(2) 2>&1

.PHONY: regs-reset regs-reset-test

regs-reset:
	mkdir -p $(REGS_RESET_DIR)
	$(call REGS_RESET_RUN,rtl/rds_regs_ahb.sv,$(REGS_RESET_DIR)/rtl.log); status=$$?; \
	    grep -E "regs_reset: (PASS|FAIL)" $(REGS_RESET_DIR)/rtl.log | head -60; \
	    test $$status -eq 0 && grep -q "^regs_reset: PASS" $(REGS_RESET_DIR)/rtl.log

# Two copies of the slave must fail: one with the core-in-reset flag taken straight from the synchronizer,
# which stalls the bus, and one with the request fields loaded only with the request, which lets the core
# serve a write that no master made.
regs-reset-test:
	rm -rf $(REGS_RESET_DIR)/bad_core $(REGS_RESET_DIR)/bad_ahb
	mkdir -p $(REGS_RESET_DIR)/bad_core $(REGS_RESET_DIR)/bad_ahb
	sed -e '/^    rds_sync u_core_reset_sync (/,/^    );/c\    assign core_in_reset = ~core_rst_ahb_n;' \
	    rtl/rds_regs_ahb.sv > $(REGS_RESET_DIR)/bad_core/rds_regs_ahb.sv
	grep -q "assign core_in_reset = ~core_rst_ahb_n;" $(REGS_RESET_DIR)/bad_core/rds_regs_ahb.sv
	sed -e 's/assign capture = (state == CORE_START) & ~req & ~ack_sync;/assign capture = (state == CORE_START) \& ahb_rst_n \& ~core_in_reset \& ~req \& ~ack_sync;/' \
	    rtl/rds_regs_ahb.sv > $(REGS_RESET_DIR)/bad_ahb/rds_regs_ahb.sv
	grep -q "assign capture = (state == CORE_START) & ahb_rst_n" $(REGS_RESET_DIR)/bad_ahb/rds_regs_ahb.sv
	$(call REGS_RESET_RUN,$(REGS_RESET_DIR)/bad_core/rds_regs_ahb.sv,$(REGS_RESET_DIR)/bad_core.log); \
	    status=$$?; grep -E "regs_reset: (PASS|FAIL \()" $(REGS_RESET_DIR)/bad_core.log; \
	    test $$status -ne 0 && grep -q "ahb_hreadyout stays low" $(REGS_RESET_DIR)/bad_core.log
	$(call REGS_RESET_RUN,$(REGS_RESET_DIR)/bad_ahb/rds_regs_ahb.sv,$(REGS_RESET_DIR)/bad_ahb.log); \
	    status=$$?; grep -E "regs_reset: (PASS|FAIL \()" $(REGS_RESET_DIR)/bad_ahb.log; \
	    test $$status -ne 0 && grep -q "that no master made" $(REGS_RESET_DIR)/bad_ahb.log
	@echo "regs reset test: both copies of the slave fail, as expected"
