# FIRST PAYLOAD BYTE LATENCY
# Poppy runs every bench run of design.json with tb/rds_tb_latency.sv bound into the top. A run fails when
# it exits with an error, times out, or lacks its BENCH PASS line or its passing LATENCY line.
POPPY ?= poppy
LATENCY_DIR ?= build/checks/latency
LATENCY_TIMEOUT ?= 120
LATENCY_DESIGN ?= design.json
LATENCY_MONITOR = tb/rds_tb_latency.sv
LATENCY_MACROS = $(sort $(wildcard sim/macros/*.sv))

# Fields of design.json
LATENCY_FIELD = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(LATENCY_DESIGN)")); print($(1))')
LATENCY_RTL = $(call LATENCY_FIELD," ".join(design["files"]))
LATENCY_BENCH = $(call LATENCY_FIELD," ".join(design["bench"]["files"]))
LATENCY_INC = $(call LATENCY_FIELD," ".join("-I " + path for path in design["bench"]["inc"]))
LATENCY_TOP = $(call LATENCY_FIELD,design["bench"]["top"])
LATENCY_PERIOD = $(call LATENCY_FIELD,[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"][0])
LATENCY_PLUSARGS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(LATENCY_DESIGN)"))["bench"]["plusargs"]))'

LATENCY_SIM = timeout $(LATENCY_TIMEOUT) $(POPPY) sim --top $(LATENCY_TOP) --seed 1 --threads 1 \
    --build-threads $(THREADS) $(LATENCY_INC) +period_ns=$(LATENCY_PERIOD)

# One run; $(1) is the RTL, $(2) the plusargs and $(3) the log. Leaves the exit status in run.
LATENCY_RUN = $(LATENCY_SIM) $(1) $(LATENCY_BENCH) $(LATENCY_MACROS) $(LATENCY_MONITOR) $(2) < /dev/null > $(3) 2>&1; run=$$?

# Worst figure and PDU count over the result lines of the logs $(1).
LATENCY_TOTAL = cat $(1) | awk '/^LATENCY (FAIL )?worst/ { for (i = 1; i < NF; i++) { if ($$i == "worst") w = $$(i + 1); \
    if ($$i == "over") n += $$(i + 1) } if (w > worst) worst = w; runs++ } \
    END { printf "latency: worst %d cycles over %d PDUs in %d runs\n", worst, n, runs }'

.PHONY: latency latency-test

latency:
	rm -rf $(LATENCY_DIR)/runs
	mkdir -p $(LATENCY_DIR)/runs
	$(LATENCY_PLUSARGS) > $(LATENCY_DIR)/runs/plusargs
	@test -s $(LATENCY_DIR)/runs/plusargs || { echo "latency: design.json lists no bench run"; exit 1; }
	@status=0; index=0; \
	while read -r plusargs; do \
	    index=$$((index + 1)); \
	    log=$(LATENCY_DIR)/runs/$$index.log; \
	    $(call LATENCY_RUN,$(LATENCY_RTL),$$plusargs,$$log); \
	    if [ $$run -eq 124 ]; then verdict="timed out after $(LATENCY_TIMEOUT) s"; \
	    elif [ $$run -ne 0 ]; then verdict="exit status $$run"; \
	    elif ! grep -q "^BENCH PASS" $$log; then verdict="no BENCH PASS"; \
	    elif ! grep -Eq "^LATENCY worst [0-9]+ cycles over [0-9]+ PDUs$$" $$log; then verdict="no passing LATENCY line"; \
	    else verdict=pass; fi; \
	    echo "latency: run $$index ($$plusargs): $$verdict"; \
	    grep -E "^(BENCH FAIL|LATENCY)" $$log | head -8 | sed 's/^/    /'; \
	    test "$$verdict" = pass || status=1; \
	done < $(LATENCY_DIR)/runs/plusargs; \
	$(call LATENCY_TOTAL,$(LATENCY_DIR)/runs/*.log); \
	if [ $$status -eq 0 ]; then echo "latency: PASS"; else echo "latency: FAIL"; fi; \
	exit $$status

# Two bad copies of the RTL must fail, each with its own message: one writes staging two cycles late, through
# two more registers between the write bus and the macros (the drain's line pointer is delayed to match, so
# the copy still works), and one never writes a header beat.
LATENCY_LATE = $(LATENCY_DIR)/late_rtl
LATENCY_UNWRITTEN = $(LATENCY_DIR)/unwritten_rtl
LATENCY_TEST_RUN = $$($(LATENCY_PLUSARGS) | head -1)

latency-test:
	rm -rf $(LATENCY_LATE) $(LATENCY_UNWRITTEN)
	mkdir -p $(LATENCY_LATE) $(LATENCY_UNWRITTEN)
	cp $(LATENCY_RTL) $(LATENCY_LATE)/
	cp $(LATENCY_RTL) $(LATENCY_UNWRITTEN)/
	sed -i \
	    -e 's|^    // STAGING MACROS$$|&\n    logic [1:0][7:0] late_enable;\n    logic [1:0][7:0][6:0] late_row;\n    logic [1:0][255:0] late_data;\n    logic [1:0][7:0][31:0] late_mask;\n    logic [1:0][10:0] late_done;\n\n    always_ff @(posedge clk) begin\n        late_enable <= {late_enable[0], bus_enable} \& {16{rst_n}};\n        late_done <= {late_done[0], done_s5} \& {22{rst_n}};\n        late_row <= {late_row[0], bus_row};\n        late_data <= {late_data[0], bus_data};\n        late_mask <= {late_mask[0], bus_mask};\n    end\n|' \
	    -e 's|line_done <= done_s5;|line_done <= late_done[1];|' \
	    -e 's|(bus_enable\[b\])|(late_enable[1][b])|' \
	    -e 's|(bus_row\[b\])|(late_row[1][b])|' \
	    -e 's|(bus_data\[64\*l +: 64\])|(late_data[1][64*l +: 64])|' \
	    -e 's|{8{bus_mask\[b\]\[8\*l + k\]}}|{8{late_mask[1][b][8*l + k]}}|' \
	    $(LATENCY_LATE)/rds_staging.sv
	grep -q "late_mask <= {late_mask\[0\], bus_mask};" $(LATENCY_LATE)/rds_staging.sv
	grep -q "line_done <= late_done\[1\];" $(LATENCY_LATE)/rds_staging.sv
	grep -q "(late_enable\[1\]\[b\])" $(LATENCY_LATE)/rds_staging.sv
	grep -q "(late_row\[1\]\[b\])" $(LATENCY_LATE)/rds_staging.sv
	grep -q "(late_data\[1\]\[64\*l +: 64\])" $(LATENCY_LATE)/rds_staging.sv
	grep -q "{8{late_mask\[1\]\[b\]\[8\*l + k\]}}" $(LATENCY_LATE)/rds_staging.sv
	! grep -q "bus_enable\[b\]\|bus_row\[b\]\|bus_data\[64\|bus_mask\[b\]" $(LATENCY_LATE)/rds_staging.sv
	sed -i 's|q_write <= beat_write;|q_write <= beat_write \& ~beat_first;|' $(LATENCY_UNWRITTEN)/rds_aligner.sv
	grep -q "q_write <= beat_write & ~beat_first;" $(LATENCY_UNWRITTEN)/rds_aligner.sv
	@plusargs="$(LATENCY_TEST_RUN)"; status=0; \
	$(call LATENCY_RUN,$(addprefix $(LATENCY_LATE)/,$(notdir $(LATENCY_RTL))),$$plusargs,$(LATENCY_DIR)/late.log); \
	grep -E "^BENCH" $(LATENCY_DIR)/late.log | tail -1; grep -E "^LATENCY" $(LATENCY_DIR)/late.log | sed -n "1p;\$$p"; \
	if [ $$run -ne 0 ] && grep -Eq "^LATENCY FAIL edge [0-9]+: first payload byte written 8 cycles" $(LATENCY_DIR)/late.log \
	    && grep -q "^LATENCY FAIL worst 8 cycles" $(LATENCY_DIR)/late.log; then \
	    echo "latency test: the late copy fails at 8 cycles, as expected"; \
	else echo "latency test: the late copy was not failed at 8 cycles"; status=1; fi; \
	$(call LATENCY_RUN,$(addprefix $(LATENCY_UNWRITTEN)/,$(notdir $(LATENCY_RTL))),$$plusargs,$(LATENCY_DIR)/unwritten.log); \
	grep -E "^BENCH" $(LATENCY_DIR)/unwritten.log | tail -1; grep -E "^LATENCY" $(LATENCY_DIR)/unwritten.log | sed -n "1p;\$$p"; \
	if [ $$run -ne 0 ] && grep -q "^LATENCY FAIL edge [0-9]*: no staging write of the first payload byte" $(LATENCY_DIR)/unwritten.log \
	    && grep -q "^LATENCY FAIL worst" $(LATENCY_DIR)/unwritten.log; then \
	    echo "latency test: the unwritten copy fails on its missing writes, as expected"; \
	else echo "latency test: the unwritten copy was not failed on its missing writes"; status=1; fi; \
	exit $$status
