# Top repair after routing

# rounds of repair on extracted wires, each routed and judged again
export TOP_ECO_ROUNDS      = 4

# hold slack to aim for at the fast corner, in ps
export TOP_ECO_HOLD_MARGIN = 5
