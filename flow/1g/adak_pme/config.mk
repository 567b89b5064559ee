include $(dir $(lastword $(MAKEFILE_LIST)))../../adak_pme/config.mk

# CLOCK TREE
# in_ready's flop at the top registers' mean, whose window is 50 ps at 1 GHz
export READY_AT_MEAN = 1
