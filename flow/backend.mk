# ============================================================================
# backend.mk : clock tree and routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CTS_START            ?= 3_4_scan
CTS_ROOT_BUFFER       = BUFx24_ASAP7_75t_L
CTS_BUFFERS           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE      = 12
CTS_CLUSTER_DIAMETER  = 25
CTS_BUFFER_DISTANCE   = 60
CTS_MAX_FANOUT        = 8
CTS_LEAF_SPREAD_UM    = 20
CTS_LEAF_MOVE_UM      = 10

# ----------------------------------------------------------------------------
# Repair margins (ps)
# ----------------------------------------------------------------------------
SETUP_MARGIN_PS       = 10
HOLD_MARGIN_PS        = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing runs alone at the end of the flow, so it takes 12 of the machine's
# 15 cores; at 8 threads the first iteration took 48 min and peaked at 29 GB (run
# 2026-12-21-route-1). The count is fixed so that runs repeat exactly.
ROUTE_THREADS         = 12
