# Engine partition sign-off configuration
include = "signoff/fbc_engine.limits.toml"
design = "designs/fbc_engine.json"

[files]
synth = "build/fbc_engine/synth/fbc_engine.v"
def = "build/fbc_engine/final/fbc_engine.def"
gds = "build/fbc_engine/final/fbc_engine.gds"

# Engine port budgets: the top has 600 ps from its flop to an engine pin
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/fbc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_engine.sdc"]

# Memory power is the specification's estimate alone ([power] macro_mw), which
# sign-off adds to what the Liberty view states. These views are the kit's
# timing with its placeholder power removed.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib = { slow = "build/views/fakeregfile_64x64.lib", typical = "build/views/fakeregfile_64x64.lib", fast = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# The top's staging memory, which the testbench around the engine needs
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the engine counts 32 beats a block itself; the top's beat count, not in_last, ends a block, and an assertion compares the two"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the top's reset synchronizer, released through the engine's own"
