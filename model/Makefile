PYTHON ?= python3
CASES := ../tests/cases
CASES_4K := ../tests/cases_4k
CASES_UNSORTED := ../tests/cases_unsorted
NAMES := workload random conflict backpressure tables reset dense multihit roots
NAMES_4K := workload random conflict tables reset lanes multihit roots
NAMES_UNSORTED := random

.PHONY: cases cases_4k cases_unsorted clean

cases: $(foreach name,$(NAMES),$(CASES)/$(name).info.hex)

cases_4k: $(foreach name,$(NAMES_4K),$(CASES_4K)/$(name).info.hex)

cases_unsorted: $(foreach name,$(NAMES_UNSORTED),$(CASES_UNSORTED)/$(name).info.hex)

$(CASES)/%.info.hex: pcl_model.py pcl_cases.py
	$(PYTHON) pcl_cases.py --out $(CASES) $*

$(CASES_4K)/%.info.hex: pcl_model.py pcl_cases.py
	$(PYTHON) pcl_cases.py --slices 8 --out $(CASES_4K) $*

$(CASES_UNSORTED)/%.info.hex: pcl_model.py pcl_cases.py
	$(PYTHON) pcl_cases.py --unsorted --out $(CASES_UNSORTED) $*

clean:
	rm -f $(foreach name,$(NAMES),$(CASES)/$(name).*.hex) $(foreach name,$(NAMES_4K),$(CASES_4K)/$(name).*.hex) \
	  $(foreach name,$(NAMES_UNSORTED),$(CASES_UNSORTED)/$(name).*.hex)
