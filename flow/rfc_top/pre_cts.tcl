# Clock tree limits
#
# The tree builder left branches of up to 175 um between two of its cells near the root (run 14a:
# 100 ps of wire at SS and a 300 ps slew into the next buffer). Wire delay is the same at SS and FF
# while cell delay is not, so registers behind such a branch came 60 ps later than the rest at FF
# but not at SS, and the west ingress port registers could meet neither setup at SS nor hold at FF.
# A cell at least every 150 um breaks such a branch and leaves the rest of the tree as it is.
set_cts_config -distance_between_buffers 150
