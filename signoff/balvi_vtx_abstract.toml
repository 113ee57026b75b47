# The block's abstract against release 1.1: pins, their order and the outline are unchanged
include = ["signoff/balvi_vtx.toml"]
name = "balvi_vtx-abstract"

# The release 1.1 layout stays in build/release_1_1
[frozen]
start = "build/release_1_1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 adds spare cells inside the core, and the chip team keeps the release 1.1 abstract"
