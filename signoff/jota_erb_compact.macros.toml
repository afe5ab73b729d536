# ----------------------------------------------------------------------------
# jota_erb_compact.macros.toml  Memories of the compact derivative
# ----------------------------------------------------------------------------
# The retransmit window and the reorder buffer on two two-port 1024x32 each,
# the flow tables on single-port 256x64 as in jota_erb.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
