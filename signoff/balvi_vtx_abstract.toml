# The block's abstract against release 1.2: pins, their order and the outline are unchanged
include = ["signoff/balvi_vtx.toml"]
name = "balvi_vtx-abstract"

# The release 1.2 layout stays in build/release_1_2
[frozen]
start = "build/release_1_2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 adds clock gates and their trees inside the core, and the chip team keeps the release 1.2 abstract"
