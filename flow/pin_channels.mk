# ============================================================================
# pin_channels.mk : routing blockages over the abstract's pin channels
# ============================================================================

# Tracks of routing blockage around each pin's channel past its inner end and to either
# side, on its layer and the layer above, set before global routing (pin_channels.tcl); the
# abstract's channels (view_lef.tcl) are as wide. Only global routing reads it, so the
# stages before it keep their keys.
PIN_CHANNEL_TRACKS = 3
