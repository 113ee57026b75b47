# Power over the whole workload run, for comparison with release 1.2's sign-off
include = ["signoff/balvi_vtx_block.toml"]
name = "balvi_vtx-whole"
