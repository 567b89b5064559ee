include $(dir $(lastword $(MAKEFILE_LIST)))../../pme_hub/config.mk
