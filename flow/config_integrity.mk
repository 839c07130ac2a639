# The integrity revision is built from the same settings as the base, on the patched copy of the
# RTL that make writes to build/integrity.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SOURCES
# make builds release 1.0 from its own copy of the released integrity source, and passes it as INT_SRC.
export INT_SRC ?= $(WINKLE_ROOT)/build/integrity
export VERILOG_FILES = $(addprefix $(INT_SRC)/,$(shell cat $(WINKLE_ROOT)/eco/integrity_files.txt))
