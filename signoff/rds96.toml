include = ["signoff/rds96.limits.toml", "signoff/rds96_power.toml"]
design = "$r96/design.json"
patience = 3

# The derivative's RTL, bench and design description are the base's with the underflow and metal patches of
# eco/ applied and NUM_CONN set to 96, written by make into $r96; its layout is in $flow.
[vars]
layout = "6_final"
r96 = "build/rds96"
synth = "build/rds96/synth"
flow = "build/flow96"

[files]
synth = "$synth/rds.v"
def = "$flow/results/asap7/rds/base/$layout.def"
gds = "$flow/results/asap7/rds/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rds.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rds.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hw_addr[0]", "hw_addr[1]", "hw_addr[2]", "hw_addr[3]", "hw_addr[4]"]
reason = "a host write carries a whole 32-byte line, so the interface fixes the low five address bits at zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only bit 1 of HTRANS is read"

[[allow]]
what = "unread_input"
names = ["cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits 127 to 101 of the descriptor are ignored by the interface"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.req", "u_regs.u_core.ack", "u_regs.abort_busy_q", "u_regs.u_core.fatal_underflow"]
reason = "the register crossing's request and acknowledge, the abort's busy flag and the fatal status, each a register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.req_addr", "u_regs.u_ahb.req_write", "u_regs.u_ahb.req_wdata"]
reason = "held while the request is high; the core takes them once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.ack_rdata"]
reason = "held while the acknowledge is high; the AHB slave takes it once the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its reset synchronizers, one on each clock"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
modes = ["func"]
reason = "asynchronous AHB reset into its reset synchronizer"
