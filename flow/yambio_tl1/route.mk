# Top settings of the stages from the clock tree on, which flow.mk adds to config.mk.
# They are kept apart so that a change here reruns only those stages.

# Hold repair margin in ps
export HOLD_SLACK_MARGIN_PS = 10

# Global route
export GRT_LAYER_ADJUSTMENT = 0.25

# The GDS merge takes the routed bank's layout. The platform has already added ADDITIONAL_GDS to
# GDS_FILES by the time this file is read, so the bank goes in directly. The kit's fake macros
# have no layout and stay empty cells.
export GDS_FILES += $(WORK_HOME)/../tl1_bank/results/asap7/tl1_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
