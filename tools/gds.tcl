# Layout stream-out

# Merge the cells' and macros' layouts into the routed design
read_db $::env(GDS_DATABASE)
write_gds -tech $::env(GDS_TECH) -cells [split [string trim $::env(GDS_CELLS)]] \
  -allow_empty $::env(GDS_ALLOW_EMPTY) $::env(GDS_OUT)
