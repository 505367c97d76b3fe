# Bielefeld-SRU

include tools/tools.mk
include flow/flow.mk
-include formal/model.mk

.DEFAULT_GOAL := ci-flow

.PHONY: ci
ci: ci-flow
