# Settings of the interrupt on IDLE

# Base layouts, release 1.3 (runs 39 and 40), by the SHA-256 of their DEF
# The change applies to these databases alone, so the build stops where make
# rebuilt either of them differently.
IDLE_IRQ_BASE_ENGINE_SHA256 := 724e2a323cc10355eddab2eea273f88e8049013d806becf853468eb6f8d10a26
IDLE_IRQ_BASE_TOP_SHA256 := d65869644c6a09d3f5acab3965ca488765482157b3abd6969c1bb448ecb938cb

# Layers of the patch's routes, the lowest that reach from the spares
IDLE_IRQ_SIGNAL_LAYERS := M2-M4
