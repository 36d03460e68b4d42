BUILD = build

include tools/tools.mk
include flow/flow.mk

.DELETE_ON_ERROR:

.PHONY: all
all: rsw_slice-ci
