# The integrity revision is built from the same settings as the base, on the patched copy of the
# RTL that make writes to build/integrity.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SOURCES
export VERILOG_FILES = $(addprefix $(WINKLE_ROOT)/build/integrity/,$(shell cat $(WINKLE_ROOT)/eco/integrity_files.txt))
