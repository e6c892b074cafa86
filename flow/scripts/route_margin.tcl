# SETUP MARGIN AT GLOBAL ROUTE
# Repair here keeps the same setup margin as after the tree, for the detailed route's wires
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
