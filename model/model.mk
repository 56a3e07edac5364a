PYTHON ?= python3

.PHONY: model-selftest vectors

model-selftest:
	$(PYTHON) model/selftest.py

vectors:
	$(PYTHON) model/gen_vectors.py
