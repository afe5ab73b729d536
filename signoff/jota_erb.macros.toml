# ----------------------------------------------------------------------------
# jota_erb.macros.toml  Memories of jota_erb and jota_erb_133
# ----------------------------------------------------------------------------
# The retransmit window and the reorder buffer on four two-port 512x32 each,
# the flow tables on single-port 256x64.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
