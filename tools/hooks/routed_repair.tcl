# ROUTED REPAIR
# Timing is repaired once more on the extracted parasitics of the routed design, which the router then routes and
# extracts again, taking back any round that makes things worse. The margins are the level's settings.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
