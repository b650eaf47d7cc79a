# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 4

RUN_STAGE := scripts/run_stage.sh
SYNTH_SCRIPT := tools/synth.tcl tools/libraries.tcl
EQUIV_SCRIPT := tools/equiv_job.tcl

# SOURCES
SHARED_RTL = rtl/pcl_pkg.sv $(sort $(filter-out rtl/pcl_pkg.sv,$(wildcard rtl/*.sv)))
SLICE_RTL = $(SHARED_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL = $(SHARED_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/slice/pcl_slice.sv

# CORE CLOCK
# The period of clk as design.json gives it, in ns and in ps.
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in \
  json.load(open("design.json"))["clocks"] if clock["port"] == "clk"))')
CORE_PERIOD_PS := $(shell python3 -c 'print(round($(CORE_PERIOD_NS) * 1000))')

# SYNTHESIS
# The slice is synthesised alone, and the top keeps it as a black box with its ports.
SLICE_SYNTH := build/pcl_slice/synth
TOP_SYNTH := build/malinau_pcl/synth
SLICE_SDC := constraints/pcl_slice_func.sdc constraints/pcl_slice_common.sdc
TOP_SDC := constraints/malinau_pcl_func.sdc constraints/malinau_pcl_common.sdc

# The 4K top shares the unit files and keeps the slice as a black box too. Its functional constraints
# are the folder's malinau_pcl_4k_func.sdc, and every malinau_pcl_4k_*.sdc beside it counts as an input.
TOP4K_SYNTH := build/malinau_pcl_4k/synth
TOP4K_SDC_DIR ?= constraints
TOP4K_FUNC_SDC = $(TOP4K_SDC_DIR)/malinau_pcl_4k_func.sdc
TOP4K_SDC = $(TOP4K_FUNC_SDC) $(filter-out $(TOP4K_FUNC_SDC),$(sort $(wildcard $(TOP4K_SDC_DIR)/malinau_pcl_4k_*.sdc)))

.PHONY: synth synth-slice synth-top synth-top4k equiv-slice equiv-slice-placed

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v
synth-top4k: $(TOP4K_SYNTH)/synth.v

$(SLICE_SYNTH)/synth.v: $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(RUN_STAGE)
	mkdir -p $(SLICE_SYNTH)
	$(RUN_STAGE) $(SLICE_SYNTH)/stamp $@ $^ -- sh -c '$(SYNTH) tools/synth.tcl -top pcl_slice -out $(SLICE_SYNTH) \
	  -sdc constraints/pcl_slice_func.sdc -resets rst_n -stages $(SLICE_SYNTH)/stages -threads $(TOOL_THREADS) \
	  -files "$(SLICE_RTL)" > $(SLICE_SYNTH)/synth.log 2>&1'

$(TOP_SYNTH)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(RUN_STAGE)
	mkdir -p $(TOP_SYNTH)
	$(RUN_STAGE) $(TOP_SYNTH)/stamp $@ $^ -- sh -c '$(SYNTH) tools/synth.tcl -top malinau_pcl -out $(TOP_SYNTH) \
	  -sdc constraints/malinau_pcl_func.sdc -resets "rst_n presetn" -blackbox pcl_slice -stages $(TOP_SYNTH)/stages \
	  -threads $(TOOL_THREADS) -files "$(TOP_RTL)" > $(TOP_SYNTH)/synth.log 2>&1'

$(TOP4K_SYNTH)/synth.v: $(TOP_RTL) $(TOP4K_SDC) $(SYNTH_SCRIPT) $(RUN_STAGE)
	mkdir -p $(TOP4K_SYNTH)
	$(RUN_STAGE) $(TOP4K_SYNTH)/stamp $@ $^ -- sh -c '$(SYNTH) tools/synth.tcl -top malinau_pcl_4k -out $(TOP4K_SYNTH) \
	  -sdc $(TOP4K_FUNC_SDC) -resets "rst_n presetn" -blackbox pcl_slice -stages $(TOP4K_SYNTH)/stages \
	  -threads $(TOOL_THREADS) -files "$(TOP_RTL)" > $(TOP4K_SYNTH)/synth.log 2>&1'

# NETLISTS AS JSON
# Each synthesised netlist written as JSON with its cells' pin directions, for checks that read the
# netlist with the cells' Liberty functions (SYNTH_LIBERTY).
SYNTH_LIBERTY := $(shell echo 'source tools/libraries.tcl; puts $$liberty_files' | tclsh)

.PHONY: synth-json

synth-json: $(TOP_SYNTH)/synth.json $(TOP4K_SYNTH)/synth.json

# One netlist: $(1) top module
define netlist_json
	@echo "netlist as JSON: $@"
	@$(SYNTH) json $(addprefix --lib ,$(SYNTH_LIBERTY)) --top $(1) -o $@ $< > $(@:.json=_json.log) 2>&1 \
	  || { cat $(@:.json=_json.log); rm -f $@; exit 1; }
endef

$(SLICE_SYNTH)/synth.json: $(SLICE_SYNTH)/synth.v tools/libraries.tcl
	$(call netlist_json,pcl_slice)

$(TOP_SYNTH)/synth.json: $(TOP_SYNTH)/synth.v tools/libraries.tcl
	$(call netlist_json,malinau_pcl)

$(TOP4K_SYNTH)/synth.json: $(TOP4K_SYNTH)/synth.v tools/libraries.tcl
	$(call netlist_json,malinau_pcl_4k)

# EQUIVALENCE
# The slice's netlist is proved against its RTL, with the banks compared at their pins.
SLICE_EQUIV := build/pcl_slice/equiv

equiv-slice: $(SLICE_EQUIV)/pass

$(SLICE_EQUIV)/pass: $(SLICE_SYNTH)/synth.v $(EQUIV_SCRIPT) tools/libraries.tcl
	rm -f $@
	tclsh $(EQUIV_SCRIPT) -synth $(SYNTH) -top pcl_slice -netlist $(SLICE_SYNTH)/synth.v -stages $(SLICE_SYNTH)/stages \
	  -work $(SLICE_EQUIV) -threads $(TOOL_THREADS) -files "$(SLICE_RTL)" > $(SLICE_EQUIV).job.log 2>&1
	cd $$(cd $(SLICE_EQUIV) && pwd -P) && $(EQUIV) --config job.yaml > run.log 2>&1
	date -u > $@

# The 2K top's netlist against the RTL of an earlier release, taken from that release's commit, with the
# slice a black box in both. Release 3.0 shares the top's unit files with the 4K part, and this shows
# that the 2K netlist still implements release 2.0's design.
# With two clocks the job turns the checker's control rule off, so glitches and crossings are not
# judged there. The crossings check of sign-off covers them.
RELEASE_COMMIT ?= f24869a
RELEASE_EQUIV := build/malinau_pcl/equiv_$(RELEASE_COMMIT)
RELEASE_SOURCES := $(RELEASE_EQUIV)/sources

.PHONY: equiv-top-release

equiv-top-release: $(RELEASE_EQUIV)/pass

$(RELEASE_EQUIV)/pass: $(TOP_SYNTH)/synth.v $(EQUIV_SCRIPT) tools/libraries.tcl
	rm -rf $@ $(RELEASE_SOURCES)
	mkdir -p $(RELEASE_SOURCES)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_SOURCES)
	cd $(RELEASE_SOURCES) && tclsh $(CURDIR)/$(EQUIV_SCRIPT) -synth $(SYNTH) -top malinau_pcl \
	  -netlist $(CURDIR)/$(TOP_SYNTH)/synth.v -stages $(CURDIR)/$(TOP_SYNTH)/stages -blackboxes pcl_slice -clocks "clk pclk" \
	  -work $(CURDIR)/$(RELEASE_EQUIV) -threads $(TOOL_THREADS) \
	  -files "rtl/pcl_pkg.sv $$(ls rtl/pcl_[!p]*.sv rtl/top/*.sv) rtl/slice/pcl_slice.sv" \
	  > $(CURDIR)/$(RELEASE_EQUIV).job.log 2>&1
	cd $$(cd $(RELEASE_EQUIV) && pwd -P) && $(EQUIV) --config job.yaml > run.log 2>&1
	grep -h Verdict $(RELEASE_EQUIV)/run.log
	date -u > $@

# The slice after its clock tree, with its scan chains stitched, against its RTL in functional mode.
# The spare flops have no counterpart in the RTL and drive nothing.
SLICE_PLACED_EQUIV := build/pcl_slice/equiv_placed
SLICE_PLACED_NETLIST := build/pcl_slice/cts/tree.v

equiv-slice-placed: $(SLICE_PLACED_EQUIV)/pass

$(SLICE_PLACED_EQUIV)/pass: $(SLICE_PLACED_NETLIST) $(EQUIV_SCRIPT) tools/libraries.tcl
	rm -f $@
	tclsh $(EQUIV_SCRIPT) -synth $(SYNTH) -top pcl_slice -netlist $(SLICE_PLACED_NETLIST) -scan 1 \
	  -stages $(SLICE_SYNTH)/stages -work $(SLICE_PLACED_EQUIV) -threads $(TOOL_THREADS) -files "$(SLICE_RTL)" \
	  > $(SLICE_PLACED_EQUIV).job.log 2>&1
	cd $$(cd $(SLICE_PLACED_EQUIV) && pwd -P) && $(EQUIV) --config job.yaml > run.log 2>&1
	date -u > $@

# EQUIVALENT MUTANTS
# A mutant that no test can catch is proved equal to the original RTL in the surroundings that the design
# gives it. The crossbar's load_end without its reset sits behind the top's core reset synchroniser,
# which holds rst_n low for at least two edges, so the lost reset is never seen. The proof holds
# test_mode at 0, because in test mode rst_n is 1 and the mutant is the design itself. The same job
# without that constant must find the difference, which shows that the proof rests on it.
MUTANT_EQUIV := build/equiv_mutant
LOAD_END_WORK := $(MUTANT_EQUIV)/load_end
LOAD_END_SHARED := rtl/pcl_pkg.sv rtl/pcl_reset_sync.sv rtl/pcl_clock_gate.sv
LOAD_END_WRAPPER := tests/equiv_mutant/crossbar_with_reset.sv

.PHONY: equiv-mutants equiv-mutant-load-end equiv-mutant-head-valid

equiv-mutants: equiv-mutant-load-end
equiv-mutant-load-end: $(LOAD_END_WORK)/pass

$(LOAD_END_WORK)/pass: $(LOAD_END_SHARED) rtl/slice/pcl_slice_crossbar.sv $(LOAD_END_WRAPPER) \
  tests/equiv_mutant/load_end_reset.sed tools/equiv_mutant.tcl tools/libraries.tcl
	rm -f $@
	mkdir -p $(LOAD_END_WORK)/mutated
	sed -f tests/equiv_mutant/load_end_reset.sed rtl/slice/pcl_slice_crossbar.sv > $(LOAD_END_WORK)/mutated/pcl_slice_crossbar.sv
	! cmp -s rtl/slice/pcl_slice_crossbar.sv $(LOAD_END_WORK)/mutated/pcl_slice_crossbar.sv
	tclsh tools/equiv_mutant.tcl -synth $(SYNTH) -top crossbar_with_reset -work $(LOAD_END_WORK) \
	  -original "$(LOAD_END_SHARED) rtl/slice/pcl_slice_crossbar.sv $(LOAD_END_WRAPPER)" \
	  -mutated "$(LOAD_END_SHARED) $(LOAD_END_WORK)/mutated/pcl_slice_crossbar.sv $(LOAD_END_WRAPPER)" \
	  -reset "arst_n 0" -constants "test_mode 0" -period $(CORE_PERIOD_PS) -threads $(TOOL_THREADS) \
	  > $(LOAD_END_WORK).job.log 2>&1
	cd $$(cd $(LOAD_END_WORK) && pwd -P) && { $(EQUIV) --config job_free.yaml > run_free.log 2>&1; test $$? -eq 1; } \
	  && $(EQUIV) --config job.yaml > run.log 2>&1
	grep -h Verdict $(LOAD_END_WORK)/run_free.log $(LOAD_END_WORK)/run.log
	date -u > $@

# Slice 7's head buffer in the 4K merge with the next value of head_valid held at 1, which is how
# sign-off's 4K mutant 10 changes the reset branch (its whole value, not the reset value alone).
# head_valid then stays set over an empty buffer, so the merge can close a lookup on slice 7's stale
# entry. The job must find that difference.
HEAD_VALID_WORK := $(MUTANT_EQUIV)/head_valid
HEAD_VALID_SHARED := rtl/pcl_pkg.sv rtl/pcl_clock_gate.sv
HEAD_VALID_WRAPPER := tests/equiv_mutant/merge_4k.sv
HEAD_VALID_SED := tests/equiv_mutant/head_valid_set_buffer.sed tests/equiv_mutant/head_valid_set_merge.sed

equiv-mutant-head-valid: $(HEAD_VALID_WORK)/differs

$(HEAD_VALID_WORK)/differs: $(HEAD_VALID_SHARED) rtl/top/pcl_hit_buffer.sv rtl/top/pcl_merge.sv $(HEAD_VALID_WRAPPER) \
  $(HEAD_VALID_SED) tools/equiv_mutant.tcl tools/libraries.tcl
	rm -f $@
	mkdir -p $(HEAD_VALID_WORK)/mutated
	sed -f tests/equiv_mutant/head_valid_set_buffer.sed rtl/top/pcl_hit_buffer.sv > $(HEAD_VALID_WORK)/mutated/pcl_hit_buffer.sv
	sed -f tests/equiv_mutant/head_valid_set_merge.sed rtl/top/pcl_merge.sv > $(HEAD_VALID_WORK)/mutated/pcl_merge.sv
	test $$(grep -c HEAD_VALID_STUCK $(HEAD_VALID_WORK)/mutated/pcl_hit_buffer.sv) -eq 3
	test $$(grep -c HEAD_VALID_STUCK $(HEAD_VALID_WORK)/mutated/pcl_merge.sv) -eq 1
	tclsh tools/equiv_mutant.tcl -synth $(SYNTH) -top merge_4k -work $(HEAD_VALID_WORK) \
	  -original "$(HEAD_VALID_SHARED) rtl/top/pcl_hit_buffer.sv rtl/top/pcl_merge.sv $(HEAD_VALID_WRAPPER)" \
	  -mutated "$(HEAD_VALID_SHARED) $(HEAD_VALID_WORK)/mutated/pcl_hit_buffer.sv $(HEAD_VALID_WORK)/mutated/pcl_merge.sv \
	  $(HEAD_VALID_WRAPPER)" -reset "rst_n 0" -reset_cycles 1 -period $(CORE_PERIOD_PS) -threads $(TOOL_THREADS) \
	  > $(HEAD_VALID_WORK).job.log 2>&1
	cd $$(cd $(HEAD_VALID_WORK) && pwd -P) && { $(EQUIV) --config job.yaml > run.log 2>&1; test $$? -eq 1; }
	grep -h Verdict $(HEAD_VALID_WORK)/run.log
	date -u > $@

# The two proofs below are set up but do not close yet, so equiv-mutants leaves them out.
# The table answer register's write flag stuck at 0 leaves a write's answer in the register. The
# crossing copies the answer only on a read's ack, and a read captures its own answer first. The
# wrapper holds the path from the APB slave to the slices' table ports, with each slice acking only
# an entry that it was sent. Its pclk ticks at most once in twelve core cycles. A faster pclk could
# bring a command within reach of its predecessor's stage pulses, which run on after an early ack.
ANSWER_WRITE_WORK := $(MUTANT_EQUIV)/answer_write
ANSWER_WRITE_SHARED := rtl/pcl_pkg.sv rtl/pcl_reset_sync.sv rtl/pcl_clock_gate.sv rtl/pcl_sync.sv rtl/top/pcl_resets.sv \
  rtl/top/pcl_apb.sv rtl/top/pcl_table_cdc.sv rtl/top/pcl_intake.sv rtl/top/pcl_dispatch.sv
ANSWER_WRITE_WRAPPER := tests/equiv_mutant/table_answer_path.sv

.PHONY: equiv-mutant-answer-write equiv-mutant-drain

equiv-mutant-answer-write: $(ANSWER_WRITE_WORK)/pass

$(ANSWER_WRITE_WORK)/pass: $(ANSWER_WRITE_SHARED) rtl/top/pcl_table_entry.sv $(ANSWER_WRITE_WRAPPER) \
  tests/equiv_mutant/answer_write_stuck.sed tools/equiv_mutant.tcl tools/libraries.tcl
	rm -f $@
	mkdir -p $(ANSWER_WRITE_WORK)/mutated
	sed -f tests/equiv_mutant/answer_write_stuck.sed rtl/top/pcl_table_entry.sv > $(ANSWER_WRITE_WORK)/mutated/pcl_table_entry.sv
	! cmp -s rtl/top/pcl_table_entry.sv $(ANSWER_WRITE_WORK)/mutated/pcl_table_entry.sv
	tclsh tools/equiv_mutant.tcl -synth $(SYNTH) -top table_answer_path -work $(ANSWER_WRITE_WORK) \
	  -original "$(ANSWER_WRITE_SHARED) rtl/top/pcl_table_entry.sv $(ANSWER_WRITE_WRAPPER)" \
	  -mutated "$(ANSWER_WRITE_SHARED) $(ANSWER_WRITE_WORK)/mutated/pcl_table_entry.sv $(ANSWER_WRITE_WRAPPER)" \
	  -reset "rst_n 0 presetn 0" -constants "test_mode 0 scan_en 0 slices_follow_entries 1" \
	  -kept_constants "test_mode 0 scan_en 0" -period $(CORE_PERIOD_PS) -threads $(TOOL_THREADS) \
	  > $(ANSWER_WRITE_WORK).job.log 2>&1
	cd $$(cd $(ANSWER_WRITE_WORK) && pwd -P) && { $(EQUIV) --config job_free.yaml > run_free.log 2>&1; test $$? -eq 1; } \
	  && $(EQUIV) --config job.yaml > run.log 2>&1
	grep -h Verdict $(ANSWER_WRITE_WORK)/run_free.log $(ANSWER_WRITE_WORK)/run.log
	date -u > $@

# The record BIST's drain counter with bit 0 stuck at 1 ends the record BIST two cycles early, but
# mbist_done also waits for the slices, whose controllers run in step with it. The status
# synchroniser runs on pclk, so the job counts one reset tick of each clock.
DRAIN_WORK := $(MUTANT_EQUIV)/drain
DRAIN_SHARED := rtl/pcl_pkg.sv rtl/pcl_reset_sync.sv rtl/pcl_sync.sv rtl/pcl_mbist.sv
DRAIN_WRAPPER := tests/equiv_mutant/bist_results.sv

equiv-mutant-drain: $(DRAIN_WORK)/pass

$(DRAIN_WORK)/pass: $(DRAIN_SHARED) rtl/top/pcl_top_bist.sv $(DRAIN_WRAPPER) tests/equiv_mutant/drain_stuck_mbist.sed \
  tests/equiv_mutant/drain_stuck_top_bist.sed tools/equiv_mutant.tcl tools/libraries.tcl
	rm -f $@
	mkdir -p $(DRAIN_WORK)/mutated
	sed -f tests/equiv_mutant/drain_stuck_mbist.sed rtl/pcl_mbist.sv > $(DRAIN_WORK)/mutated/pcl_mbist_drain_stuck.sv
	sed -f tests/equiv_mutant/drain_stuck_top_bist.sed rtl/top/pcl_top_bist.sv > $(DRAIN_WORK)/mutated/pcl_top_bist.sv
	! cmp -s rtl/top/pcl_top_bist.sv $(DRAIN_WORK)/mutated/pcl_top_bist.sv
	tclsh tools/equiv_mutant.tcl -synth $(SYNTH) -top bist_results -work $(DRAIN_WORK) \
	  -original "$(DRAIN_SHARED) rtl/top/pcl_top_bist.sv $(DRAIN_WRAPPER)" \
	  -mutated "$(DRAIN_SHARED) $(DRAIN_WORK)/mutated/pcl_mbist_drain_stuck.sv $(DRAIN_WORK)/mutated/pcl_top_bist.sv \
	  $(DRAIN_WRAPPER)" -clocks "clk pclk" -reset "arst_n 0" -reset_cycles 1 \
	  -constants "test_mode 0 slices_run_bist 1" -kept_constants "test_mode 0" \
	  -keys "settle_on two_clocks unset_registers chosen_after_reset" -period $(CORE_PERIOD_PS) -threads $(TOOL_THREADS) \
	  > $(DRAIN_WORK).job.log 2>&1
	cd $$(cd $(DRAIN_WORK) && pwd -P) && { $(EQUIV) --config job_free.yaml > run_free.log 2>&1; test $$? -eq 1; } \
	  && $(EQUIV) --config job.yaml > run.log 2>&1
	grep -h Verdict $(DRAIN_WORK)/run_free.log $(DRAIN_WORK)/run.log
	date -u > $@

# FOUR-STATE SIMULATION
# Every run of the bench in the simulator's four states, where an unknown control output after
# reset shows as X and fails the bench's checks. PCL_RTL_HIERARCHY turns on the bench's checks of
# signals inside the design, which the sign-off bench leaves out. Each run must end with BENCH PASS.
SIM_RTL = $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS = $(sort $(wildcard sim/*.sv))
SIM_FILES = $(SIM_RTL) $(SIM_MODELS) tb/pcl_tb.sv
SIM_OUT := build/sim4

.PHONY: bench-4state

bench-4state:
	test -n "$(CORE_PERIOD_NS)" || { echo "bench-4state: design.json gives no period of clk"; exit 1; }
	mkdir -p $(SIM_OUT)
	printf '%s\n' $(SIM_FILES) > $(SIM_OUT)/files.f
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(SIM_OUT)/runs.txt
	status=0; number=0; while read -r run; do number=$$((number + 1)); \
	  $(SIM) sim -DPCL_RTL_HIERARCHY -f $(SIM_OUT)/files.f --top pcl_tb --seed $$number $$run +period_ns=$(CORE_PERIOD_NS) \
	    > $(SIM_OUT)/run$$number.log 2>&1; \
	  if [ "$$(tail -n 1 $(SIM_OUT)/run$$number.log)" = "BENCH PASS" ]; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($(SIM_OUT)/run$$number.log)"; status=1; fi; \
	done < $(SIM_OUT)/runs.txt; exit $$status

# UNSORTED TREE WORDS
# The locked 2K bench loads its cases by name from tests/cases. Its random run here starts in a folder
# whose tests/cases is tests/cases_unsorted, which holds the 2K part's unsorted case under the random
# case's name: every tree word's boundaries stored in a shuffled order at both levels of every range
# field, and every table word loaded. The 4K bench's own random case stores its tree words shuffled
# too, and its random run is taken as it stands. Each run passes on the RTL and must end in BENCH FAIL,
# with a beat that differs from the reference model's, on a copy with the fault of
# tests/mutants/field_search_first_sum.patch (the low bit of the sum of the first three compare flags
# taken as an OR), which the other runs of both benches pass.
UNSORTED_OUT ?= build/bench_unsorted
UNSORTED_MUTANT_OUT ?= build/bench_unsorted_mutant
UNSORTED_PATCH := tests/mutants/field_search_first_sum.patch
TOP4K_PERIOD_NS = $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in \
  json.load(open("designs/malinau_pcl_4k.json"))["clocks"] if clock["port"] == "clk"))')

# One part's random run: $(1) run folder, $(2) folder of the RTL, $(3) bench module, $(4) bench file,
# $(5) top module, $(6) clk period in ns, $(7) the last line that passes, $(8) the folder of cases that
# the bench reads, $(9) the folder that it stands for
define unsorted_run
	mkdir -p $(dir $(1)/$(8))
	ln -sfn $(abspath $(9)) $(1)/$(8)
	printf '%s\n' $(abspath $(addprefix $(2)/,$(filter-out rtl/top/malinau_pcl%.sv,$(SIM_RTL))) \
	  $(2)/rtl/top/$(5).sv $(SIM_MODELS) $(4)) > $(1)/files.f
	cd $(1) && $(SIM) sim -f files.f --top $(3) --seed 1 +test=random +seed=1 +period_ns=$(6) > run.log 2>&1; \
	  status=$$?; verdict="$$($(call bench_verdict,run.log))"; \
	  echo "$(5) random run on $(2): $$verdict ($(1)/run.log)"; \
	  [ "$$verdict" = "$(7)" ] && { [ $$status -eq 0 ] || [ "$(7)" = "BENCH FAIL" ]; }
endef

.PHONY: bench-unsorted bench-unsorted-mutant

bench-unsorted:
	rm -rf $(UNSORTED_OUT)
	$(call unsorted_run,$(UNSORTED_OUT)/malinau_pcl,.,pcl_tb,tb/pcl_tb.sv,malinau_pcl,$(CORE_PERIOD_NS),BENCH PASS,$\
	  tests/cases,tests/cases_unsorted)
	$(call unsorted_run,$(UNSORTED_OUT)/malinau_pcl_4k,.,pcl_4k_tb,tb/pcl_4k_tb.sv,malinau_pcl_4k,$(TOP4K_PERIOD_NS),$\
	  BENCH PASS,tests/cases_4k,tests/cases_4k)

bench-unsorted-mutant: bench-unsorted $(UNSORTED_PATCH)
	rm -rf $(UNSORTED_MUTANT_OUT)
	mkdir -p $(UNSORTED_MUTANT_OUT)
	cp -r rtl $(UNSORTED_MUTANT_OUT)/rtl
	patch -s -d $(UNSORTED_MUTANT_OUT) -p1 < $(UNSORTED_PATCH)
	$(call unsorted_run,$(UNSORTED_MUTANT_OUT)/malinau_pcl,$(UNSORTED_MUTANT_OUT),pcl_tb,tb/pcl_tb.sv,malinau_pcl,$\
	  $(CORE_PERIOD_NS),BENCH FAIL,tests/cases,tests/cases_unsorted)
	$(call unsorted_run,$(UNSORTED_MUTANT_OUT)/malinau_pcl_4k,$(UNSORTED_MUTANT_OUT),pcl_4k_tb,tb/pcl_4k_tb.sv,$\
	  malinau_pcl_4k,$(TOP4K_PERIOD_NS),BENCH FAIL,tests/cases_4k,tests/cases_4k)
	grep -q 'ERROR .* expected rule' $(UNSORTED_MUTANT_OUT)/malinau_pcl/run.log
	grep -q 'ERROR .* expected rule' $(UNSORTED_MUTANT_OUT)/malinau_pcl_4k/run.log

# TOP LEVELS OF THE BENCHES
# The scan, reset and BIST benches take the top's module, its slice count and the period of clk in
# its functional constraints. A bench of the 2K part (malinau_pcl) runs by default, and each target of
# the 4K part (malinau_pcl_4k, named top4k) runs it again with that level's inputs.
SLICES_malinau_pcl := 4
SLICES_malinau_pcl_4k := 8
functional_period_ns = $(shell awk '$$1 == "create_clock" && $$3 == "clk" {print $$5 / 1000}' constraints/$(1)_func.sdc)
bench_module = -DPCL_TOP=$(1)
# The last line of a bench's log that the simulator's own summary of warnings does not take.
bench_verdict = grep -v '^poppy: ' $(1) | tail -n 1
bench_top = $(call bench_module,$(1)) -G SLICES=$(SLICES_$(1)) -G CORE_NS=$(call functional_period_ns,$(1))
TOP4K_LEVEL := malinau_pcl_4k
TOP4K_BUILD := build/$(TOP4K_LEVEL)

# SCAN SHIFT
# Every chain of the tree stage's netlists, where the chains are stitched, is flushed with zeros and
# ones and then shifts a random pattern, in the simulator's four states from an unknown start. The
# kit models its RVT cells only, so each LVT and SLVT cell runs as an alias of its RVT twin. Each run
# must end with SCAN PASS.
SCAN_OUT ?= build/scan
SCAN_SEED ?= 1
SCAN_TOP_LEVEL ?= malinau_pcl
SCAN_SLICE_NETLIST ?= build/pcl_slice/cts/tree.v
SCAN_TOP_NETLIST ?= build/$(SCAN_TOP_LEVEL)/cts/tree.v
SCAN_SLICE_RECORD ?= build/pcl_slice/cts/scan_chains.txt
SCAN_TOP_RECORD ?= build/$(SCAN_TOP_LEVEL)/cts/scan_chains.txt
SCAN_TOP_OUT ?= $(SCAN_OUT)/top
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS := $(sort $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*.v))
SCAN_MODELS = $(SCAN_CELL_MODELS) $(SCAN_CELLS)/empty.v $(SCAN_OUT)/vt_cells.v \
  $(sort $(wildcard sim/fakeram*.sv)) sim/pcl_fakeram_model.sv
SCAN_BENCH := tests/scan/scan_shift_tb.sv tests/scan/chain_lengths.tcl

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-top4k

scan-shift: scan-shift-slice scan-shift-top

$(SCAN_OUT)/vt_cells.v: tests/scan/vt_aliases.tcl $(SCAN_CELL_MODELS)
	mkdir -p $(SCAN_OUT)
	tclsh tests/scan/vt_aliases.tcl $@ $(SCAN_CELL_MODELS)

# One level: $(1) output folder, $(2) bench folder, $(3) netlists, $(4) command that writes the chain
# lengths, $(5) options of the bench's top
define scan_shift
	mkdir -p $(1)
	printf '%s\n' $(3) $(SCAN_MODELS) tests/scan/$(2)/scan_shift_dut.sv tests/scan/scan_shift_tb.sv \
	  > $(1)/files.f
	$(4) > $(1)/lengths.f
	start=$$(date +%s); \
	$(SIM) sim -nospecify --timescale 1ns/1ps -f $(1)/files.f -f $(1)/lengths.f $(5) \
	  --top scan_shift_tb -G CHAINS=$$(wc -l < $(1)/lengths.f) --seed $(SCAN_SEED) \
	  > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^chain [0-9]+ ' $(1)/run.log; \
	echo "scan shift $(2): $$($(call bench_verdict,$(1)/run.log)) in $$(( $$(date +%s) - start )) s ($(1)/run.log)"; \
	[ $$status -eq 0 ] && [ "$$($(call bench_verdict,$(1)/run.log))" = "SCAN PASS" ]
endef

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_RECORD) $(SCAN_OUT)/vt_cells.v \
  tests/scan/slice/scan_shift_dut.sv $(SCAN_BENCH)
	$(call scan_shift,$(SCAN_OUT)/slice,slice,$(SCAN_SLICE_NETLIST), \
	  tclsh tests/scan/chain_lengths.tcl $(SCAN_SLICE_RECORD))

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_RECORD) $(SCAN_SLICE_RECORD) \
  $(SCAN_OUT)/vt_cells.v tests/scan/top/scan_shift_dut.sv $(SCAN_BENCH)
	$(call scan_shift,$(SCAN_TOP_OUT),top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST), \
	  tclsh tests/scan/chain_lengths.tcl $(SCAN_TOP_RECORD) $(SCAN_SLICE_RECORD),$(call bench_module,$(SCAN_TOP_LEVEL)))

scan-shift-top4k:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_LEVEL=$(TOP4K_LEVEL) SCAN_TOP_OUT=$(SCAN_OUT)/top4k

# SCAN SHIFT ON THE FINAL NETLISTS
# Fill and tap cells have no function and no model, so the bench reads copies of the netlists
# without them. The chains are traced through the final netlists, which gives the lengths, and
# must follow the stitching records element by element, since buffers or a new stitch may have
# come in after the tree stage. A spare must keep every input but its clock on its group's tie cell
# and its output open, so a spare flop stays off the chains. The top's used spares, listed in the
# file that USED_SPARES names, are exempt from that: a used flop must be on a chain, and is taken out
# of the chains before they are compared with the stitching record, which an ECO after the stitch
# does not rewrite. Like the project checks, these rules read the layouts that are there and never
# start the flow.
SCAN_FINAL_OUT ?= build/scan_final
SCAN_FINAL_SLICE_NETLIST ?= build/pcl_slice/final/final.v
SCAN_FINAL_TOP_NETLIST ?= build/$(SCAN_TOP_LEVEL)/final/$(SCAN_TOP_LEVEL).v
SCAN_FINAL_TOP_OUT ?= $(SCAN_FINAL_OUT)/top
SIM_NETLIST := tests/scan/netlist.py
SIM_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef)
sim_netlist = python3 $(SIM_NETLIST) simulation $(addprefix --lef ,$(SIM_LEFS)) $(1) $(2)
trace_chains = python3 $(SIM_NETLIST) chains $(addprefix --lef ,$(SIM_LEFS))

.PHONY: scan-shift-final scan-shift-final-slice scan-shift-final-top scan-shift-final-top4k

scan-shift-final: scan-shift-final-slice scan-shift-final-top

scan-shift-final-slice: $(SCAN_OUT)/vt_cells.v tests/scan/slice/scan_shift_dut.sv $(SCAN_BENCH) $(SIM_NETLIST)
	mkdir -p $(SCAN_FINAL_OUT)
	$(call sim_netlist,$(SCAN_FINAL_SLICE_NETLIST),$(SCAN_FINAL_OUT)/pcl_slice.v)
	$(call scan_shift,$(SCAN_FINAL_OUT)/slice,slice,$(SCAN_FINAL_OUT)/pcl_slice.v, \
	  $(trace_chains) --settings flow/pcl_slice.tcl --record $(SCAN_SLICE_RECORD) \
	  --report $(SCAN_FINAL_OUT)/slice/chains.txt $(SCAN_FINAL_OUT)/pcl_slice.v)

scan-shift-final-top: $(SCAN_OUT)/vt_cells.v tests/scan/top/scan_shift_dut.sv $(SCAN_BENCH) $(SIM_NETLIST)
	mkdir -p $(SCAN_FINAL_OUT)
	$(call sim_netlist,$(SCAN_FINAL_SLICE_NETLIST),$(SCAN_FINAL_OUT)/pcl_slice.v)
	$(call sim_netlist,$(SCAN_FINAL_TOP_NETLIST),$(SCAN_FINAL_OUT)/$(SCAN_TOP_LEVEL).v)
	$(call scan_shift,$(SCAN_FINAL_TOP_OUT),top,$(SCAN_FINAL_OUT)/$(SCAN_TOP_LEVEL).v $(SCAN_FINAL_OUT)/pcl_slice.v, \
	  $(trace_chains) --settings flow/$(SCAN_TOP_LEVEL).tcl --block $(SCAN_FINAL_OUT)/pcl_slice.v \
	  --block-settings flow/pcl_slice.tcl --block-record $(SCAN_SLICE_RECORD) --record $(SCAN_TOP_RECORD) \
	  $(if $(USED_SPARES),--used $(USED_SPARES)) --report $(SCAN_FINAL_TOP_OUT)/chains.txt \
	  $(SCAN_FINAL_OUT)/$(SCAN_TOP_LEVEL).v,$(call bench_module,$(SCAN_TOP_LEVEL)))

scan-shift-final-top4k:
	$(MAKE) --no-print-directory scan-shift-final-top SCAN_TOP_LEVEL=$(TOP4K_LEVEL) \
	  SCAN_FINAL_TOP_OUT=$(SCAN_FINAL_OUT)/top4k

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# The top's netlist with the slice's, from an unknown start in the simulator's four states, after
# both resets of their least length in functional mode. The run must end with XCHECK PASS. Like the
# scan and BIST benches it reads copies of the netlists without the cells that have no function.
XCHECK_OUT ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_LEVEL ?= malinau_pcl
XCHECK_TOP_NETLIST ?= build/$(XCHECK_LEVEL)/cts/tree.v
XCHECK_SLICE_NETLIST ?= build/pcl_slice/cts/tree.v
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv

.PHONY: xcheck xcheck-top4k

xcheck: $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST) $(SCAN_OUT)/vt_cells.v $(XCHECK_BENCH) $(SIM_NETLIST)
	mkdir -p $(XCHECK_OUT)
	$(call sim_netlist,$(XCHECK_TOP_NETLIST),$(XCHECK_OUT)/$(XCHECK_LEVEL).v)
	$(call sim_netlist,$(XCHECK_SLICE_NETLIST),$(XCHECK_OUT)/pcl_slice.v)
	printf '%s\n' $(XCHECK_OUT)/$(XCHECK_LEVEL).v $(XCHECK_OUT)/pcl_slice.v $(SCAN_MODELS) $(XCHECK_BENCH) > $(XCHECK_OUT)/files.f
	start=$$(date +%s); \
	$(SIM) sim -nospecify --timescale 1ns/1ps -f $(XCHECK_OUT)/files.f $(call bench_top,$(XCHECK_LEVEL)) \
	  --top xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_OUT)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(unknown|[0-9]+ core)' $(XCHECK_OUT)/run.log; \
	verdict=$$($(call bench_verdict,$(XCHECK_OUT)/run.log)); \
	echo "unknown outputs: $$verdict in $$(( $$(date +%s) - start )) s ($(XCHECK_OUT)/run.log)"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ]

xcheck-top4k:
	$(MAKE) --no-print-directory xcheck XCHECK_LEVEL=$(TOP4K_LEVEL) XCHECK_OUT=build/xcheck_top4k

# MEMORY BIST ON THE FINAL NETLISTS
# The top's final netlist with the slice's in each of its places, from an unknown start in the
# simulator's four states: a clean run that counts every macro's accesses, then a run with each
# macro's compare inverted, then two runs with a fault that only the last read finds, in which STATUS
# is polled to the end. In every run mbist_fail must not change once mbist_done is set, which the
# netlists show at the pins only. The run must end with BIST PASS.
BIST_OUT ?= build/bist_final
BIST_SEED ?= 1
BIST_LEVEL ?= malinau_pcl
BIST_TOP_NETLIST ?= build/$(BIST_LEVEL)/final/$(BIST_LEVEL).v
BIST_SLICE_NETLIST ?= build/pcl_slice/final/final.v
BIST_TOP4K_OUT ?= build/bist_final_top4k
BIST_BENCH := tests/bist/bist_macro_monitor.sv tests/bist/bist_final_tb.sv

# One run of the bench: $(1) output folder, $(2) design and models, $(3) the last line that passes,
# $(4) options of the bench
define bist_run
	printf '%s\n' $(2) $(BIST_BENCH) > $(1)/files.f
	start=$$(date +%s); \
	$(SIM) sim -nospecify --timescale 1ns/1ps -f $(1)/files.f $(call bench_top,$(BIST_LEVEL)) $(4) --top bist_final_tb \
	  --seed $(BIST_SEED) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(run [0-9]+ |[0-9]+ macros|[0-9]+ runs)' $(1)/run.log; \
	echo "memory BIST: $$($(call bench_verdict,$(1)/run.log)) in $$(( $$(date +%s) - start )) s ($(1)/run.log)"; \
	[ "$$($(call bench_verdict,$(1)/run.log))" = "$(3)" ] && { [ $$status -eq 0 ] || [ "$(3)" = "BIST FAIL" ]; }
endef

.PHONY: bist-final bist-final-top4k

bist-final: $(SCAN_OUT)/vt_cells.v $(BIST_BENCH) $(SIM_NETLIST)
	mkdir -p $(BIST_OUT)
	sha256sum $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) > $(BIST_OUT)/netlists.sha256
	$(call sim_netlist,$(BIST_SLICE_NETLIST),$(BIST_OUT)/pcl_slice.v)
	$(call sim_netlist,$(BIST_TOP_NETLIST),$(BIST_OUT)/$(BIST_LEVEL).v)
	$(call bist_run,$(BIST_OUT),$(BIST_OUT)/$(BIST_LEVEL).v $(BIST_OUT)/pcl_slice.v $(SCAN_MODELS),BIST PASS)

bist-final-top4k:
	$(MAKE) --no-print-directory bist-final BIST_LEVEL=$(TOP4K_LEVEL) BIST_OUT=$(BIST_TOP4K_OUT)

# MEMORY BIST ON THE RTL
# The same bench on the RTL with the behavioural macros, clean and with one mutant of the inject
# decode. Sign-off's mutant 17 holds inject_sync at 0 in the tree macros' decode, so no tree macro's
# compare is ever inverted, which the locked bench's bist_inject run does not reach. The mutant target
# passes only when the clean RTL passes and exactly the four runs that inject into a tree macro fail.
# PCL_RTL_HIERARCHY adds the checks of the top's BIST result registers, whose names the netlists lose.
BIST_RTL_OUT ?= build/bist_rtl
BIST_RTL_DEFINES := -DPCL_RTL_HIERARCHY
BIST_MUTANT_OUT ?= build/bist_mutant_17
BIST_MUTANT_PATCH := tests/bist/tree_inject_stuck.patch

.PHONY: bist-rtl bist-mutant-17

bist-rtl: $(SIM_RTL) $(SIM_MODELS) $(BIST_BENCH)
	mkdir -p $(BIST_RTL_OUT)
	$(call bist_run,$(BIST_RTL_OUT),$(SIM_RTL) $(SIM_MODELS),BIST PASS,$(BIST_RTL_DEFINES))

bist-mutant-17: bist-rtl $(BIST_MUTANT_PATCH)
	rm -rf $(BIST_MUTANT_OUT)
	mkdir -p $(BIST_MUTANT_OUT)
	cp -r rtl $(BIST_MUTANT_OUT)/rtl
	patch -s -d $(BIST_MUTANT_OUT) -p1 < $(BIST_MUTANT_PATCH)
	$(call bist_run,$(BIST_MUTANT_OUT),$(addprefix $(BIST_MUTANT_OUT)/,$(SIM_RTL)) $(SIM_MODELS),BIST FAIL,\
	  $(BIST_RTL_DEFINES))
	test "$$(grep -E '^run [0-9]+ .* FAIL' $(BIST_MUTANT_OUT)/run.log | grep -c .)" -eq 4
	test "$$(grep -E '^run [0-9]+ .*CTRL 10[0-3] .* FAIL' $(BIST_MUTANT_OUT)/run.log | grep -c .)" -eq 4

# The 4K part's bench on its RTL, clean and with the inject field cut to six bits, the fault of
# finding R30. Every run that names a macro of 64 or more then fails (macros 64 to 72 and the
# numbers 73 and 127, which name none), and the target passes only when those eleven runs fail and
# no other does.
BIST_RTL_TOP4K_OUT ?= build/bist_rtl_top4k
BIST_MUTANT_TOP4K_OUT ?= build/bist_mutant_top4k
BIST_MUTANT_TOP4K_PATCH := tests/bist/inject_field_six_bits.patch

.PHONY: bist-rtl-top4k bist-mutant-top4k

bist-rtl-top4k:
	$(MAKE) --no-print-directory bist-rtl BIST_LEVEL=$(TOP4K_LEVEL) BIST_RTL_OUT=$(BIST_RTL_TOP4K_OUT)

bist-mutant-top4k: BIST_LEVEL := $(TOP4K_LEVEL)
bist-mutant-top4k: bist-rtl-top4k $(BIST_MUTANT_TOP4K_PATCH)
	rm -rf $(BIST_MUTANT_TOP4K_OUT)
	mkdir -p $(BIST_MUTANT_TOP4K_OUT)
	cp -r rtl $(BIST_MUTANT_TOP4K_OUT)/rtl
	patch -s -d $(BIST_MUTANT_TOP4K_OUT) -p1 < $(BIST_MUTANT_TOP4K_PATCH)
	$(call bist_run,$(BIST_MUTANT_TOP4K_OUT),$(addprefix $(BIST_MUTANT_TOP4K_OUT)/,$(SIM_RTL)) $(SIM_MODELS),BIST FAIL,\
	  $(BIST_RTL_DEFINES))
	test "$$(grep -E '^run [0-9]+ .* FAIL' $(BIST_MUTANT_TOP4K_OUT)/run.log | grep -c .)" -eq 11
	test "$$(grep -E '^run [0-9]+ .*CTRL 1(4[0-9]|7f) .* FAIL' $(BIST_MUTANT_TOP4K_OUT)/run.log | grep -c .)" -eq 11

# LAYOUT HOOKS
# Options that only the place-and-route tool takes, added to the flow's own commands.
PNR_HOOKS ?= tools/hooks
export PNR_HOOKS
