# CONSTRAINTS OF THE POST-ROUTE ECO
# The flow's SDC times every path into a partition with 20 ps of hold uncertainty at its clock pin, 12 ps over the
# project's 8 ps, for the change of the H-tree's arrivals from global route to routed wires (plan, Hold margin). The ECO
# reads the routed tree's extracted parasitics, where that change has already happened, so the pin-level figure is
# removed and those paths are timed with the clock's own 8 ps, as sign-off times them. The ECO's hold margin then
# stands on the same uncertainty at every endpoint. Nothing else of the flow's SDC changes: the scan enable stays free,
# so that shift paths are repaired too.
unset_clock_uncertainty -hold [get_pins {u_slice_*/clk}]
