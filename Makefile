# Daet-XBAR implementation

.DEFAULT_GOAL := place

include flow/flow.mk
include tools/tools.mk
