# Gerenuk-PPS flow entry
include $(dir $(lastword $(MAKEFILE_LIST)))gerenuk_pps/config.mk
