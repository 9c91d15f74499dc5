# Bank settings of the stages from the clock tree on, which flow.mk adds to config.mk.
# They are kept apart so that a change here reruns only those stages.

# Hold repair margin in ps. Hold inside a block reads a few ps worse flat at the top than alone.
export HOLD_SLACK_MARGIN_PS = 10

# Global route. The platform's 0.25 holds back a quarter of every layer, and left 689 overflows
# at the channel mouths.
export GRT_LAYER_ADJUSTMENT = 0.15

# Tree stage: a leaf whose flops arrive this much ahead of the median flop is padded, and nets
# longer than the repeater length get repeaters.
export LEAF_PAD_THRESHOLD_PS = 12
export REPEATER_LENGTH_UM = 80

# Clock tree buffers are SLVT, which keeps the insertion delay inside the partition's share of
# the 595 ps limit. They are a few hundred cells against the 25% share allowed.
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# The kit's fake macros have no layout, so the GDS merge leaves them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# Detailed route
# A bank route with the tree stage of commit c822d44 sat at two violations from its 23rd
# iteration at about 7 minutes an iteration (runs: Bank tree stage, repeaters and fence reach),
# so the router stops at 30 and leaves the rest to the ECO stage's route and the DRC check.
export DETAIL_ROUTE_ITERATIONS = 30
