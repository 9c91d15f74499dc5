# Top settings of the stages from the clock tree on, which flow.mk adds to config.mk.
# They are kept apart so that a change here reruns only those stages.

# Hold repair margin in ps
export HOLD_SLACK_MARGIN_PS = 10

# Global route
export GRT_LAYER_ADJUSTMENT = 0.25
export GRT_CONGESTION_ITERATIONS = 10
# About 2,800 overflows stay after 10 iterations in the centre and over the north banks' top
# edge, and 40 iterations on an earlier floorplan still left 328 (runs: Top global route on the
# regions), so the detailed router takes what is left.
export GRT_ALLOW_CONGESTION = 1

# Detailed route: the top's own stage stops after six optimization iterations (flow/yambio_tl1/
# detail_route.tcl), at about 9 minutes each; the ECO stage's route after four.
export ECO_ROUTE_ITERATIONS = 4

# The top's one ECO round (flow/yambio_tl1/eco.tcl) stops setup repair after this many
# iterations, so that a rebuild of the top ends within a working session.
export ECO_SETUP_ITERATIONS = 300

# Clock tree
# Trunk and H buffers are SLVT, as in the bank's tree, to keep the trunk within its 200 ps.
export HTREE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export HTREE_TRUNK_STEP_UM = 75
export HTREE_BUFFER = BUFx16f_ASAP7_75t_SL
export HTREE_LEAF_BUFFER = BUFx12f_ASAP7_75t_SL
export HTREE_PAD_BUFFER = BUFx2_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50
export CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_SL

# Median clock arrival at the bank's flops from its clk pin at the slow corner, 269.6 ps, as the
# bank's clock tree stage reports it ("Flop clock arrival"). The top's local trees are padded to it.
export BANK_CLOCK_INSERTION_PS = 270
