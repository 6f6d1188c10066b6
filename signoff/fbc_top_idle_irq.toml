# Sign-off of the interrupt on IDLE, a metal-only change of the release 1.3 top
include = ["signoff/fbc_top_idle_irq.limits.toml", "signoff/fbc_top.bumps.toml"]
design = "eco/idle_irq/fbc_top.json"

[files]
synth = "build/eco/idle_irq/synth/fbc_top.v"
def = "build/eco/idle_irq/fbc_top/final/fbc_top.def"
gds = "build/eco/idle_irq/fbc_top/final/fbc_top.gds"

# Only the patch's nets change, in the metal layers
[frozen]
start = "build/fbc_top/final/fbc_top.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "_1899_",
  "_1928_",
  "_1941_",
  "idle_irq_address_n",
  "idle_irq_enable_hold",
  "idle_irq_enable_next",
  "idle_irq_enable_q",
  "idle_irq_irq_terms_n",
  "idle_irq_read_bit",
  "idle_irq_read_data",
  "net2",
  "net2356",
  "net2678",
  "scan_chain_2_9071",
  "u_regs._056_",
  "u_regs._057_",
  "u_regs._173_",
  "spare_c05_tielo_0_net",
  "spare_c05_tielo_1_net",
]
reason = "the patch's nets, new or with a pin added or moved, and the spare cluster's tie nets that lose the inputs of the spares used are routed again"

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
reason = "configuration registers change only while the main domain is idle with ENABLE low; the copy is loaded once, on the synchronized ENABLE rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_request"]
reason = "error clear request of the 4-phase handshake"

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
