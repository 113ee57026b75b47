# The block's DRC with the kit's density rules, after fill
include = ["signoff/balvi_vtx.toml"]
name = "balvi_vtx-density"

[decks]
density = true
