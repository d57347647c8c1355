# =============================================================================
# layout_settings_m8.mk    Flow settings that let signals route on M8
# =============================================================================

MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M8
