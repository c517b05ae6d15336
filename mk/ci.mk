CI_DIR := build/ci
SIGNOFF_CONFIG := signoff/loggerhead_erc.toml

.PHONY: ci ci-function ci-early ci-floorplan

# the test command: every check that runs on a landing
ci: ci-function model cases-check ci-flow ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_DIR)/function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_1_global.odb -j $(NUM_THREADS) --out $(CI_DIR)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan check-floorplan-fault check-floorplan-chain-fault check-floorplan-antenna-fault check-kept-wires-fault check-hold-guard-fault PLACED_DB=build/flow/3_1_global.odb
