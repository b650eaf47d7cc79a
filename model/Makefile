PYTHON ?= python3
CASES := ../tests/cases
CASES_4K := ../tests/cases_4k
NAMES := workload random conflict backpressure tables reset dense multihit roots
NAMES_4K := workload random conflict tables reset lanes multihit roots

.PHONY: cases cases_4k clean

cases: $(foreach name,$(NAMES),$(CASES)/$(name).info.hex)

cases_4k: $(foreach name,$(NAMES_4K),$(CASES_4K)/$(name).info.hex)

$(CASES)/%.info.hex: pcl_model.py pcl_cases.py
	$(PYTHON) pcl_cases.py --out $(CASES) $*

$(CASES_4K)/%.info.hex: pcl_model.py pcl_cases.py
	$(PYTHON) pcl_cases.py --slices 8 --out $(CASES_4K) $*

clean:
	rm -f $(foreach name,$(NAMES),$(CASES)/$(name).*.hex) $(foreach name,$(NAMES_4K),$(CASES_4K)/$(name).*.hex)
