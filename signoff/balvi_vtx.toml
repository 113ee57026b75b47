# Balvi-VTX sign-off, with power over the sustained workload
include = ["signoff/balvi_vtx_block.toml"]

# Stream of 24 back-to-back 32-track events in the workload run
# It opens on the bench's "sending 24 back-to-back events" line and closes on the last candidate record at clk
# cycle 26847 ((26847 + 0.5) x 6.652 ns), eight cycles before the bench prints its steady-state line.
[power]
from_ns = 154955.7
to_ns = 178589.57
