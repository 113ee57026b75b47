# Sign-off of an ECO on the released layout, with the same limits as the block
include = ["signoff/balvi_vtx.toml"]
name = "balvi_vtx-eco"

# The released layout stays in build/release; the ECO's layout is built under build/$layout
[frozen]
start = "build/release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
