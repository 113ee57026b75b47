# Power of the idle core while the fabric loads the tables, run with --only power
include = ["signoff/balvi_vtx_block.toml"]
name = "balvi_vtx-idle"

# Table load of the workload run, inside its "loading full real tables" and "768 table words written" lines
[power]
from_ns = 20000
to_ns = 150000

# Idle core, whose power is nearly all clock tree and flip-flops
[[goal]]
figure = "power_mw"
max = 60
