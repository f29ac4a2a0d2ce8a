# Daet-XBAR implementation

.DEFAULT_GOAL := place

include flow/flow.mk
include tools/tools.mk
include flow/verify.mk
include tools/verify.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

include flow/top.mk
include tools/top.mk
include flow/eco.mk
include tools/eco.mk
include flow/handoff.mk

# Every level to GDS, its whole sign-off and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
