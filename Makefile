BUILD := build
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/diagnosis.mk
include flow/handoff.mk

.PHONY: ci ci-targets lint bench-signoff bench-signoff-top4k mutants early early-slice early-top early-top4k ci-flow equiv-ci \
  cases reset-loads reset-loads-top reset-loads-top4k reset-loads-slice

# CONTINUOUS INTEGRATION
# The targets go three at a time, so that the two parts' benches, mutants and coverage run beside the
# slice's flow. Every target runs, and the call fails at the end if any failed.
CI_TARGETS := bench-signoff bench-signoff-top4k lint bench-4state bist-mutant-17 bist-mutant-top4k ci-flow early-slice \
  equiv-slice-placed check-floorplan-slice scan-shift-slice early-top early-top4k reset-loads bench-unsorted-mutant

ci:
	$(MAKE) -k -j3 --output-sync=target --no-print-directory ci-targets

ci-targets: $(CI_TARGETS)

# Both parts share the unit files, so each top is linted.
LINT_TOPS := malinau_pcl malinau_pcl_4k

lint:
	mkdir -p $(BUILD)
	for top in $(LINT_TOPS); do \
	  verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	    --top-module $$top $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv)) sim/*.sv > $(BUILD)/lint_$$top.log 2>&1 \
	    || { cat $(BUILD)/lint_$$top.log; exit 1; }; \
	done

# RESET LOADS
# A register whose next state depends on a reset synchroniser's output must be cleared by that reset,
# since the output falls at any point of a cycle and reaches its loads at different times. The check
# decides this for every register and macro pin of each top's netlist, and the allow-list gives the
# registers that sample a reset on purpose with their reasons. The slice has no synchroniser, and its
# run takes rst_n, which the top's core synchroniser drives, as the source.
RESET_LOADS = python3 scripts/reset_loads.py --liberty $(SYNTH_LIBERTY) --constant test_mode=0 --constant scan_en=0
RESET_LOADS_TOP = $(RESET_LOADS) --black-box pcl_slice --allow scripts/reset_loads.toml

# One level: $(1) top module, $(2) name of the log, $(3) options
define reset_loads
	@mkdir -p $(BUILD)
	@$(3) --top $(1) --details $(BUILD)/reset_loads_$(2)_bits.txt $< > $(BUILD)/reset_loads_$(2).log 2>&1; \
	  status=$$?; cat $(BUILD)/reset_loads_$(2).log; exit $$status
endef

reset-loads: reset-loads-top reset-loads-top4k

reset-loads-top: $(TOP_SYNTH)/synth.json scripts/reset_loads.py scripts/reset_loads.toml
	$(call reset_loads,malinau_pcl,top,$(RESET_LOADS_TOP))

reset-loads-top4k: $(TOP4K_SYNTH)/synth.json scripts/reset_loads.py scripts/reset_loads.toml
	$(call reset_loads,malinau_pcl_4k,top4k,$(RESET_LOADS_TOP))

reset-loads-slice: $(SLICE_SYNTH)/synth.json scripts/reset_loads.py
	$(call reset_loads,pcl_slice,slice,$(RESET_LOADS) --reset-port rst_n)

# SIGN-OFF
bench-signoff:
	mkdir -p $(BUILD)
	signoff run signoff/malinau_pcl.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench \
	  > $(BUILD)/bench_signoff.log 2>&1; status=$$?; tail -40 $(BUILD)/bench_signoff.log; exit $$status

bench-signoff-top4k:
	mkdir -p $(BUILD)
	signoff run signoff/malinau_pcl_4k.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench_top4k \
	  > $(BUILD)/bench_signoff_top4k.log 2>&1; status=$$?; tail -40 $(BUILD)/bench_signoff_top4k.log; exit $$status

early: early-slice early-top early-top4k

# The slice's check reads the tree stage, whose chains are stitched, so that the scan ports' paths
# and the exceptions on them are judged too.
early-slice: $(SLICE_LAYOUT)/cts/tree.def
	signoff run signoff/pcl_slice.toml --early $< --out $(BUILD)/signoff/ci_early_slice \
	  > $(BUILD)/early_slice.log 2>&1; status=$$?; tail -20 $(BUILD)/early_slice.log; exit $$status

early-top: $(TOP_SYNTH)/synth.v $(SLICE_VIEW_FILES)
	signoff run signoff/malinau_pcl.toml --early $< --out $(BUILD)/signoff/ci_early_top \
	  > $(BUILD)/early_top.log 2>&1; status=$$?; tail -20 $(BUILD)/early_top.log; exit $$status

early-top4k: $(TOP4K_SYNTH)/synth.v $(SLICE_VIEW_FILES)
	signoff run signoff/malinau_pcl_4k.toml --early $< --out $(BUILD)/signoff/ci_early_top4k \
	  > $(BUILD)/early_top4k.log 2>&1; status=$$?; tail -20 $(BUILD)/early_top4k.log; exit $$status

# The slice through its clock tree and the stitch of its chains, the flow's share of CI.
ci-flow: $(SLICE_LAYOUT)/cts/tree.odb
