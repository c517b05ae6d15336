# loggerhead_erc build: model, bench, flow and sign-off targets live in mk/
export TMPDIR := /tmp

.PHONY: all
all: placed

include mk/flow.mk $(filter-out mk/flow.mk,$(wildcard mk/*.mk))
