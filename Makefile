BUILD = build

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco2.mk
include flow/revb.mk
include flow/revb1.mk
include flow/revc.mk
include flow/revc1.mk
include scripts/checks.mk
include tests/revc.mk
include tests/revc1.mk

.DELETE_ON_ERROR:

.PHONY: all
all: rsw_slice-ci

# LANDING CHECKS AND MODELS
.PHONY: ci model
ci:
	scripts/ci.sh

model:
	sh models/run.sh
