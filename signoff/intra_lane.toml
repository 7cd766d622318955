# intra_lane sign-off configuration
include = "signoff/intra_lane.limits.toml"
design = "design.json"
patience = 10

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
def = "build/flow/final.def"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock and reset pins of the core domain take the same driver as every input
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

# In shift the functional ports keep their functional budgets, and the scan
# ports take the two nanoseconds that shift.sdc gives them.
[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.450]
load_ff = 15

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.000]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.000]
load_ff = 10

# In func the scan ports keep the budgets that func.sdc gives them, those of the source and
# decision ports (the hclk chain's pair has the fabric's 1 ns, which these bounds also admit).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_L"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# AHB-Lite pins that the slave ignores and data bits that no register holds
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every beat is taken as a single transfer, so burst, protection, lock and the sequential bit of htrans are ignored; table words keep [27:16] and [11:0] and the control registers fewer bits"

[[allow]]
what = "constant_output"
names = ["hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register or table word has a bit above 28 (ID is 0x1A9E0100), so these read 0"

# outside pins that the specification calls asynchronous
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in each domain"

# register access between hclk and clk: a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_bus.req", "u_ahb.u_master.ack"]
reason = "request and acknowledge of a register access, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_bus.write", "u_ahb.u_bus.addr", "u_ahb.u_bus.wdata"]
to = ["u_ahb.u_master.reg_write", "u_ahb.u_master.reg_addr", "u_ahb.u_master.reg_wdata"]
reason = "held on the fabric side from the request's rise until the acknowledge falls, and loaded on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_master.error", "u_ahb.u_master.rdata"]
to = ["u_ahb.u_bus.hreadyout", "u_ahb.u_bus.hresp", "u_ahb.u_bus.state", "u_ahb.u_bus.hrdata"]
reason = "held on the core side from the acknowledge's rise until the request falls, and taken on the fabric side by the synchronized acknowledge"

# the core reset's level, seen by the fabric side before its first transfer
[[crossing]]
scheme = "reset"
from = ["u_core_copies.u_copies.g_copy[8].value"]
reason = "the core reset copy of the AHB slave reaches the fabric side only through u_core_ready_sync"
