# Bordeaux-RDS sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 85000                       # planned placed cells

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

# The static drop assumes 5 mW in each SRAM macro. The kit's SRAM Liberty is abstract, so the 5 mW is
# added to whatever it charges, and every macro is counted at no less than 5 mW.
[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram_256x64 = 5.0

[timing]
max_delay_ns = 0.64                 # crossings and asynchronous inputs, one core clock period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.64                    # 1.5625 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.0                     # 500 MHz fabric clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["pdu_*"]
modes = ["func"]
input_ns = [0.0, 0.288]
output_ns = [0.0, 0.288]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.256]
output_ns = [0.0, 0.256]

[[timing.port]]
name = ["sub_*"]
modes = ["func"]
input_ns = [0.0, 0.256]
output_ns = [0.0, 0.256]

[[timing.port]]
name = ["hw_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.224]
output_ns = [0.0, 0.224]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.288]             # test ports in functional mode
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_beats_per_kcycle"   # beats accepted per 1000 cycles, source and sinks never idle
min = 1000

# OUTLINE, fixed at RTL freeze: 241.38 x 160.92 um (1.5:1) for the 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 38843
