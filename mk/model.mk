PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model cases cases-check

model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/erc_gen.py --out tests/cases

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/erc_gen.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
