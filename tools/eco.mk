# The place-and-route tool's own options for the metal-only ECO stage. Its detailed router cures
# antennas itself, with repeaters where it has timing: the bridge option keeps the cure to metal,
# and the route runs without timing, so that no cell is added.
TOOL_ECO_ROUTE_ARGS := -bridge_antennas -no_timing
