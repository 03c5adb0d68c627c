# Top repair after routing

# rounds of repair on extracted wires, each routed and judged again
export TOP_ECO_ROUNDS      = 4

# hold slack to aim for at the fast corner, in ps
export TOP_ECO_HOLD_MARGIN = 5

# a trunk delay stage's delay at the fast corner as a share of the slow
# corner's, the first guess for the balance's hold rounds at the slice edge
# (run 44's slice pins: 95.2 ps fast, 151.3 ps slow)
export TOP_TRUNK_FAST_SHARE = 0.63

# Repair of slew limits between the functional and the shift sessions: pins over
# TOP_LIMITS_SHARE x TOP_LIMITS_SLEW_LIMIT (ps) at the slow corner, read with
# scan_en free, get repeaters; the scan enable tree's nets one every
# TOP_LIMITS_SE_STEP um, each data net one, halfway to its loads over. Data nets
# whose loads have under TOP_LIMITS_MIN_SLACK (ps) of setup slack go in a trial
# of their own. A trial is kept only with no router violation, and with setup
# and hold no lower than the aims (ps) or than before it, less the noise (ps).
export TOP_LIMITS_SLEW_LIMIT = 320
export TOP_LIMITS_SHARE      = 1.0
export TOP_LIMITS_SE_STEP    = 80
export TOP_LIMITS_SE_BUFFER  = BUFx6f_ASAP7_75t_L
export TOP_LIMITS_BUFFER     = BUFx6f_ASAP7_75t_L
export TOP_LIMITS_MIN_SLACK  = 20
export TOP_LIMITS_SETUP_AIM  = 1
export TOP_LIMITS_HOLD_AIM   = $(TOP_ECO_HOLD_MARGIN)
# hold that a trial may leave, since the rounds after the trials repair hold to
# the aim
export TOP_LIMITS_TRIAL_HOLD = 1
export TOP_LIMITS_PASSES     = 2
export TOP_LIMITS_NOISE      = 0.1
# Before and after the trials, rounds of setup repair on the full extraction, to
# the margin (ps), and of hold to its aim; 0 rounds skips them. The margin keeps
# 4 ps in hand for the filler cells that the shift session places after this
# stage: with them in place, the flow's extraction of a top repaired from run
# 28's route read 3.2 ps less setup than without (sign-off read +2.4 ps).
export TOP_LIMITS_SETUP_ROUNDS = 2
export TOP_LIMITS_SETUP_MARGIN = 4

# Edits of the finished layout, sourced at the end of the shift session before the
# database is written and the router checks it: the M7 supply strap ends that the
# grid leaves flush with their last via are carried TOP_M7_END_EXTENSION um past
# it (rule V7.M7.EN.1).
export TOP_ECO_POST_TCL     = $(abspath flow/top/strap_ends.tcl)
export TOP_M7_END_EXTENSION = 0.1
