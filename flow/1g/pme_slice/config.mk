include $(dir $(lastword $(MAKEFILE_LIST)))../../pme_slice/config.mk
