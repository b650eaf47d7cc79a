PYTHON ?= python3
CASES := ../tests/cases
NAMES := workload random conflict backpressure tables reset dense multihit roots

.PHONY: cases clean

cases: $(foreach name,$(NAMES),$(CASES)/$(name).info.hex)

$(CASES)/%.info.hex: pcl_model.py pcl_cases.py
	$(PYTHON) pcl_cases.py --out $(CASES) $*

clean:
	rm -f $(foreach name,$(NAMES),$(CASES)/$(name).*.hex)
