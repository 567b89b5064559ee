include $(dir $(lastword $(MAKEFILE_LIST)))../../adak_pme/config.mk
