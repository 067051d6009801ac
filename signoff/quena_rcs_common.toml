# tables that release 1.1 and release 1.2 share
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# the stack set-up's extraction rules, with M8 and M9 removed
[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "build/platform/asap7/rcx_patterns.rules"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# feed points of the chip's redistribution, on the M7 straps under them:
# 30 um pitch for each rail, VSS 15 um from VDD in both directions
[power]
sources.VDD = [["M7", 5.0, 5.0], ["M7", 5.0, 35.0], ["M7", 5.0, 65.0], ["M7", 5.0, 95.0], ["M7", 5.0, 125.0], ["M7", 5.0, 155.0], ["M7", 35.0, 5.0], ["M7", 35.0, 35.0], ["M7", 35.0, 65.0], ["M7", 35.0, 95.0], ["M7", 35.0, 125.0], ["M7", 35.0, 155.0], ["M7", 65.0, 5.0], ["M7", 65.0, 35.0], ["M7", 65.0, 65.0], ["M7", 65.0, 95.0], ["M7", 65.0, 125.0], ["M7", 65.0, 155.0], ["M7", 95.0, 5.0], ["M7", 95.0, 35.0], ["M7", 95.0, 65.0], ["M7", 95.0, 95.0], ["M7", 95.0, 125.0], ["M7", 95.0, 155.0], ["M7", 125.0, 5.0], ["M7", 125.0, 35.0], ["M7", 125.0, 65.0], ["M7", 125.0, 95.0], ["M7", 125.0, 125.0], ["M7", 125.0, 155.0], ["M7", 155.0, 5.0], ["M7", 155.0, 35.0], ["M7", 155.0, 65.0], ["M7", 155.0, 95.0], ["M7", 155.0, 125.0], ["M7", 155.0, 155.0]]
sources.VSS = [["M7", 20.0, 20.0], ["M7", 20.0, 50.0], ["M7", 20.0, 80.0], ["M7", 20.0, 110.0], ["M7", 20.0, 140.0], ["M7", 50.0, 20.0], ["M7", 50.0, 50.0], ["M7", 50.0, 80.0], ["M7", 50.0, 110.0], ["M7", 50.0, 140.0], ["M7", 80.0, 20.0], ["M7", 80.0, 50.0], ["M7", 80.0, 80.0], ["M7", 80.0, 110.0], ["M7", 80.0, 140.0], ["M7", 110.0, 20.0], ["M7", 110.0, 50.0], ["M7", 110.0, 80.0], ["M7", 110.0, 110.0], ["M7", 110.0, 140.0], ["M7", 140.0, 20.0], ["M7", 140.0, 50.0], ["M7", 140.0, 80.0], ["M7", 140.0, 110.0], ["M7", 140.0, 140.0], ["M7", 170.0, 20.0], ["M7", 170.0, 50.0], ["M7", 170.0, 80.0], ["M7", 170.0, 110.0], ["M7", 170.0, 140.0]]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# modes and crossings, kept with the constraints

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain before it acts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack", "u_regs.core_ready"]
reason = "handshake request and acknowledge and the core-ready flag, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_regs.ack_error", "u_regs.ack_rdata"]
reason = "access and response words held stable while the request or acknowledge that qualifies them is up"

# structure
[[allow]]
what = "constant_output"
names = ["ms_class[2]"]
reason = "ms_class is three bits wide at every NUM_CLASSES so the pin plan does not move, and at C = 3 no class number needs its top bit"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB byte-address bits below the word are ignored, and no register defines write data above bit 15"
