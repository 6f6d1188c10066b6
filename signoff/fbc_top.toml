# Top level sign-off configuration
include = ["signoff/fbc_top.limits.toml", "signoff/fbc_top.bumps.toml"]
design = "designs/fbc_top.json"

[files]
synth = "build/fbc_top/synth/fbc_top.v"
def = "build/fbc_top/final/fbc_top.def"
gds = "build/fbc_top/final/fbc_top.gds"

# Fabric reset, deasserted synchronously to hclk by the system
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.0]

# Scan ports, timed to the tester on their own clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.sdc"]

# Memory power is the specification's estimate alone ([power] macro_mw), which
# sign-off adds to what the Liberty view states. These views are the kit's
# timing with its placeholder power removed.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fbc_engine"
lef = "build/fbc_engine/abstract/fbc_engine.lef"
gds = "build/fbc_engine/final/fbc_engine.gds"
lib = { slow = "build/fbc_engine/abstract/fbc_engine_slow.lib", typical = "build/fbc_engine/abstract/fbc_engine_typical.lib", fast = "build/fbc_engine/abstract/fbc_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Fixed fields of the AXI profile and the zero-wait AHB-Lite slave
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "ahb_hreadyout", "ahb_hresp"]
reason = "one ID, 32-beat INCR bursts of 16 bytes with every byte written, and a slave with no wait state or error response"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]", "ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "one AXI ID; BRESP bit 1 alone tells SLVERR and DECERR from OKAY; registers are word-wide, so the size and the byte address bits are not decoded, and NONSEQ and SEQ are taken alike"

# Crossings from the fabric clock into the main clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_enable"]
reason = "ENABLE level into the main domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_base", "u_regs.cfg_attr", "u_regs.step"]
reason = "configuration registers change only while ENABLE is 0, or with ENABLE at an hresetn edge; the copy loads them on the synchronized ENABLE rise, and the dispatcher starts only on an enable seen high for four clk cycles, which was still high at that load"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request"]
reason = "error clear request of the 4-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_written"]
reason = "toggle of each error bit, flipped by every ERR_CLEAR write that holds the bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_mask"]
reason = "held with the clear request and used only once the synchronized request has risen"

# Crossings from the main clock into the fabric clock
[[crossing]]
scheme = "synchroniser"
from = ["u_status.idle", "u_status.bresp_err", "u_status.frame_err", "u_status.clear_ack"]
reason = "idle flag, sticky error levels and the clear acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.count_gray"]
reason = "block count in Gray code, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_stage2"]
reason = "main-domain reset state shown in STATUS"

# Main reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the port, released through the reset synchronizer"
