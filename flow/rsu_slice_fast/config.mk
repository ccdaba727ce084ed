# The grade's slice keeps release 1.0's settings. Placed at 893 ps, its worst path came out 7 ps
# inside the period, and the tree's repair closed it.
include $(dir $(lastword $(MAKEFILE_LIST)))../rsu_slice/config.mk
