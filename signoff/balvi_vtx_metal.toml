# Sign-off of a metal-only change on the released layout, with the same limits as the block
include = ["signoff/balvi_vtx.toml"]
name = "balvi_vtx-metal"

# The released layout stays in build/release; the change's layout is built under build/$layout
[frozen]
start = "build/release/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change rewires placed cells and spares, and leaves every cell, fill cell and pin where it was"
