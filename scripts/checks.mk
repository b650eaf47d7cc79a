# PROJECT CHECKS
# Measurements that the sign-off command does not make, on the outputs of a whole sign-off run of
# each level: its final DEF and netlist under layout/ and its parasitics under parasitics/. The
# slice's own checks run once, and each top's run with the slice beneath it. The 2K part's targets
# and results keep their names, and the 4K part's end in top4k.
CHECKS_OUT := build/checks
CHECK_MODES := func shift bist
CHECK_CORNERS := SS TT FF
FLAT_CORNERS := SS FF
SIGNOFF_SLICE ?= build/signoff/slice_full
SIGNOFF_TOP ?= build/signoff/top_full
SIGNOFF_TOP4K ?= build/signoff/top4k_full

SLICE_FINAL_DEF ?= $(SIGNOFF_SLICE)/layout/final.def
TOP_FINAL_DEF ?= $(SIGNOFF_TOP)/layout/final.def
TOP4K_FINAL_DEF ?= $(SIGNOFF_TOP4K)/layout/final.def
SLICE_FINAL_NETLIST ?= $(SIGNOFF_SLICE)/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
TOP4K_FINAL_NETLIST ?= $(SIGNOFF_TOP4K)/layout/final.v
SLICE_SPEF ?= $(SIGNOFF_SLICE)/parasitics/CORNER.spef
TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
TOP4K_SPEF ?= $(SIGNOFF_TOP4K)/parasitics/CORNER.spef
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_TOP)/report.json
TOP4K_SIGNOFF_REPORT ?= $(SIGNOFF_TOP4K)/report.json
SLICE_START_DEF ?= $(SLICE_LAYOUT)/scan/scan.def
SLICE_ABSTRACT ?= $(SLICE_VIEWS)/pcl_slice.lef

# Each top's final layout folder, whose netlist the scan shift reads.
CHECKS_TOP_FINAL ?= $(TOP_FINAL)
CHECKS_TOP4K_FINAL ?= $(TOP4K_FINAL)

# The top's spare cells that an ECO reconnected, in a file with one instance name a line. The checks
# count them as logic, registers and chain flops, and every other spare must be wholly on its tie
# cell. Empty when no spare is used. The list holds the top's cells, and a slice's session is given
# an empty one, since a variable set on the command line reaches every session's environment. The
# 4K top has a list of its own.
USED_SPARES ?=
USED_SPARES_TOP4K ?=

# IR sum and maps: the sign-off drop analysis of each level, scaled to 1.25 times peak power.
IR_SCALE ?= 1.25
IR_SUPPLY ?= 0.7
IR_SUM ?= $(CHECKS_OUT)/ir/ir_sum.txt
IR_COMBINED ?= $(CHECKS_OUT)/ir/combined
IR_SUM_TOP4K ?= $(CHECKS_OUT)/ir/ir_sum_top4k.txt
IR_COMBINED_TOP4K ?= $(CHECKS_OUT)/ir/combined_top4k
SLICE_PEAK_MW ?=
TOP_PEAK_MW ?=
TOP4K_PEAK_MW ?=

# Inputs of each level by its name
SIGNOFF_RUN_pcl_slice = $(SIGNOFF_SLICE)
SIGNOFF_RUN_malinau_pcl = $(SIGNOFF_TOP)
SIGNOFF_RUN_malinau_pcl_4k = $(SIGNOFF_TOP4K)
FINAL_DEF_pcl_slice = $(SLICE_FINAL_DEF)
FINAL_DEF_malinau_pcl = $(TOP_FINAL_DEF)
FINAL_DEF_malinau_pcl_4k = $(TOP4K_FINAL_DEF)
FINAL_NETLIST_malinau_pcl = $(TOP_FINAL_NETLIST)
FINAL_NETLIST_malinau_pcl_4k = $(TOP4K_FINAL_NETLIST)
SPEF_pcl_slice = $(SLICE_SPEF)
SPEF_malinau_pcl = $(TOP_SPEF)
SPEF_malinau_pcl_4k = $(TOP4K_SPEF)
REPORT_malinau_pcl = $(TOP_SIGNOFF_REPORT)
REPORT_malinau_pcl_4k = $(TOP4K_SIGNOFF_REPORT)
LAYOUT_FINAL_malinau_pcl = $(CHECKS_TOP_FINAL)
LAYOUT_FINAL_malinau_pcl_4k = $(CHECKS_TOP4K_FINAL)
USED_malinau_pcl = $(USED_SPARES)
USED_malinau_pcl_4k = $(USED_SPARES_TOP4K)
IR_SUM_malinau_pcl = $(IR_SUM)
IR_SUM_malinau_pcl_4k = $(IR_SUM_TOP4K)
IR_COMBINED_malinau_pcl = $(IR_COMBINED)
IR_COMBINED_malinau_pcl_4k = $(IR_COMBINED_TOP4K)
PEAK_MW_malinau_pcl = $(TOP_PEAK_MW)
PEAK_MW_malinau_pcl_4k = $(TOP4K_PEAK_MW)
signoff_out = $(SIGNOFF_RUN_$(1))
final_def = $(FINAL_DEF_$(1))
level_spef = $(subst CORNER,$(2),$(SPEF_$(1)))
level_used = USED_SPARES=$(USED_$(1))

check_env = FLOW_DIR=flow BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR)

# Every check runs, and the target fails after them if any failed. The slice's own checks are those
# of the 2K hierarchy, so the 4K part's list holds the 4K top and its hierarchy alone.
CHECKS_2K := layout-targets clock-skew clock-slew flat-timing xcheck-final ir-sum ir-maps scan-final chains-final
CHECKS_TOP4K := $(addsuffix -top4k,layout-targets clock-slew flat-timing xcheck-final ir-sum ir-maps scan-final \
  chains-final)

# $(1) checks
define run_checks
	@status=0; \
	for check in $(1); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: checks checks-2k checks-top4k clock-skew $(CHECKS_2K) $(CHECKS_TOP4K)

checks:
	$(call run_checks,$(CHECKS_2K) $(CHECKS_TOP4K))

checks-2k:
	$(call run_checks,$(CHECKS_2K))

checks-top4k:
	$(call run_checks,$(CHECKS_TOP4K))

# LAYOUT TARGETS
# The top takes the slice's cell counts from the slice's own run, for the chip's SLVT share and the
# part's placed cells. The 4K top runs the slice's session first only where its figures are missing
# or older than the slice's layout.
# $(1) level, $(2) layout, $(3) further environment
define layout_session
LEVEL=$(1) LAYOUT=$(2) FIGURES=$(CHECKS_OUT)/$(1)_layout.txt $(call level_used,$(1)) $(3) $(check_env) \
  $(PNR) -exit scripts/layout_targets.tcl > $(CHECKS_OUT)/$(1)_layout.log 2>&1 || status=1
endef
slice_layout_session = $(call layout_session,pcl_slice,$(SLICE_FINAL_DEF),START_LAYOUT=$(SLICE_START_DEF) \
  ABSTRACT=$(SLICE_ABSTRACT))
top_layout_session = $(call layout_session,$(1),$(call final_def,$(1)),SLICE_FIGURES=$(CHECKS_OUT)/pcl_slice_layout.txt)
layout_lines = grep -h -E '^(PASS|FAIL|INFO|Error)' $(foreach level,$(1),$(CHECKS_OUT)/$(level)_layout.log)

layout-targets:
	mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(slice_layout_session); \
	$(call top_layout_session,malinau_pcl); \
	$(call layout_lines,pcl_slice malinau_pcl); \
	exit $$status

layout-targets-top4k:
	mkdir -p $(CHECKS_OUT)
	@status=0; \
	if [ ! $(CHECKS_OUT)/pcl_slice_layout.txt -nt $(SLICE_FINAL_DEF) ]; then \
	  $(slice_layout_session); \
	  $(call layout_lines,pcl_slice); \
	fi; \
	$(call top_layout_session,malinau_pcl_4k); \
	$(call layout_lines,malinau_pcl_4k); \
	exit $$status

# CLOCK TREE
# One session for each level, mode and corner. $(1) script, $(2) table, $(3) levels
define clock_sessions
	mkdir -p $(CHECKS_OUT)/clock
	rm -f $(2)
	@status=0; \
	$(foreach level,$(3),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	LEVEL=$(level) MODE=$(mode) CORNER=$(corner) LAYOUT=$(call final_def,$(level)) \
	  SPEF=$(call level_spef,$(level),$(corner)) SDC=constraints/$(level)_$(mode).sdc TABLE=$(2) \
	  $(call level_used,$(level)) $(check_env) \
	  $(PNR) -exit scripts/$(1).tcl > $(CHECKS_OUT)/clock/$(1)_$(level)_$(mode)_$(corner).log 2>&1 \
	  || { status=1; grep -h -E '^(FAIL|Error)' $(CHECKS_OUT)/clock/$(1)_$(level)_$(mode)_$(corner).log | head -5; }; \
	))) \
	grep -h -m1 -E '^(INFO no SDC)' $(foreach level,$(3),$(CHECKS_OUT)/clock/$(1)_$(level)_*.log) | head -1; \
	touch $(2); cat $(2); \
	exit $$status
endef

# The tops' skew is measured flat, slices included, in the flat timing sessions.
clock-skew:
	$(call clock_sessions,clock_skew,$(CHECKS_OUT)/clock_skew.txt,pcl_slice)

clock-slew:
	$(call clock_sessions,clock_slew,$(CHECKS_OUT)/clock_slew.txt,pcl_slice malinau_pcl)

clock-slew-top4k:
	$(call clock_sessions,clock_slew,$(CHECKS_OUT)/clock_slew_top4k.txt,malinau_pcl_4k)

# FLAT TIMING AND SKEW
# One session for each corner links both levels' final netlists. It checks setup and hold at the
# sign-off corners and the clock skew of the hierarchy at every corner.
# $(1) top level, $(2) name of its tables and logs
define flat_timing
	mkdir -p $(CHECKS_OUT)/flat
	rm -f $(CHECKS_OUT)/$(2)_timing.txt $(CHECKS_OUT)/clock_skew_$(2).txt
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	LEVEL=$(1) CORNER=$(corner) TOP_NETLIST=$(FINAL_NETLIST_$(1)) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	  TOP_SPEF=$(call level_spef,$(1),$(corner)) SLICE_SPEF=$(call level_spef,pcl_slice,$(corner)) \
	  MODES="$(CHECK_MODES)" SDC_PATTERN=constraints/$(1)_MODE.sdc TOP_REPORT=$(REPORT_$(1)) \
	  CHECKS="$(if $(filter $(corner),$(FLAT_CORNERS)),timing skew,skew)" \
	  TABLE=$(CHECKS_OUT)/$(2)_timing.txt SKEW_TABLE=$(CHECKS_OUT)/clock_skew_$(2).txt $(call level_used,$(1)) \
	  $(check_env) $(PNR) -exit scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/$(2)_$(corner).log 2>&1 || status=1; \
	grep -h -E '^(INFO|FAIL|Error)' $(CHECKS_OUT)/flat/$(2)_$(corner).log; \
	) \
	touch $(CHECKS_OUT)/$(2)_timing.txt $(CHECKS_OUT)/clock_skew_$(2).txt; \
	cat $(CHECKS_OUT)/$(2)_timing.txt $(CHECKS_OUT)/clock_skew_$(2).txt; \
	exit $$status
endef

flat-timing:
	$(call flat_timing,malinau_pcl,flat)

flat-timing-top4k:
	$(call flat_timing,malinau_pcl_4k,flat_top4k)

# UNKNOWN OUTPUTS AFTER RESET
# $(1) top level, $(2) output folder
xcheck_final = $(MAKE) --no-print-directory xcheck XCHECK_LEVEL=$(1) XCHECK_TOP_NETLIST=$(FINAL_NETLIST_$(1)) \
  XCHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) XCHECK_OUT=$(2)

xcheck-final:
	$(call xcheck_final,malinau_pcl,$(CHECKS_OUT)/xcheck)

xcheck-final-top4k:
	$(call xcheck_final,malinau_pcl_4k,$(CHECKS_OUT)/xcheck_top4k)

# IR SUM
# The slice's drop and the top's drop at each slice add up on each rail, against 3% at 1.25 times peak
# power. $(1) top level
define ir_sum
	mkdir -p $(dir $(IR_SUM_$(1)))
	rm -rf $(IR_SUM_$(1)) $(IR_COMBINED_$(1))
	SLICE_PEAK_MW=$(SLICE_PEAK_MW) TOP_PEAK_MW=$(PEAK_MW_$(1)) \
	  tclsh scripts/ir_sum.tcl $(SIGNOFF_SLICE) $(call signoff_out,$(1)) $(IR_SUPPLY) $(IR_SCALE) $(IR_SUM_$(1)) \
	  $(IR_COMBINED_$(1))
endef

ir-sum:
	$(call ir_sum,malinau_pcl)

ir-sum-top4k:
	$(call ir_sum,malinau_pcl_4k)

# SCAN SHIFT ON THE FINAL NETLISTS
# The layout's own final netlists, with their fill and tap cells, and the chains traced through them.
# The 4K top's chains run through the slice's copy that the 2K part's run leaves in the same folder.
scan_final = SCAN_FINAL_SLICE_NETLIST=$(SLICE_FINAL)/final.v SCAN_TOP_LEVEL=$(1) \
  SCAN_FINAL_TOP_NETLIST=$(LAYOUT_FINAL_$(1))/$(1).v SCAN_FINAL_OUT=$(CHECKS_OUT)/scan $(call level_used,$(1))

scan-final:
	$(MAKE) --no-print-directory scan-shift-final $(call scan_final,malinau_pcl)

scan-final-top4k:
	$(MAKE) --no-print-directory scan-shift-final-top $(call scan_final,malinau_pcl_4k) \
	  SCAN_FINAL_TOP_OUT=$(CHECKS_OUT)/scan/top4k

# CHAINS IN THE FINAL LAYOUTS
# The floorplan and chain check of each level on its final DEF: every chain followed through the
# layout from scan_in to scan_out and compared with the stitching record, and every spare tied and
# open unless it is listed as used.
scan_record = $(if $(filter pcl_slice,$(1)),$(SCAN_SLICE_RECORD),build/$(1)/cts/scan_chains.txt)

# $(1) levels
define chains_final
	mkdir -p $(CHECKS_OUT)/chains
	@status=0; \
	$(foreach level,$(1), \
	SCAN_DEF=$(call final_def,$(level)) SCAN_RECORD=$(call scan_record,$(level)) LEVEL=$(level) \
	  $(call level_used,$(level)) $(check_env) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECKS_OUT)/chains/$(level).log 2>&1 || status=1; \
	grep -h -E '^(FAIL|Error)|^INFO used|failures$$' $(CHECKS_OUT)/chains/$(level).log | sed 's/^/$(level): /'; \
	) \
	exit $$status
endef

chains-final:
	$(call chains_final,pcl_slice malinau_pcl)

chains-final-top4k:
	$(call chains_final,malinau_pcl_4k)

# BAD INPUTS
# Each chain check and release target must fail on a copy of the slice's layout with one fault: a
# design flop's scan input taken off its net, a spare flop renamed without the spare prefix, a spare
# flop's input taken off its tie net, or every spare group but one removed. The count targets, which
# no small fault exceeds, must fail on the flow's own final layouts with each limit set one below the
# layout's figure. The used spare list is tried on copies of the top's final layout in which a spare
# flop is used as an ECO would use it: stitched into a chain, where the chain checks, the scan shift
# and the flat skew must pass with the list and fail without it, and left off the chains with its
# scan input back on its tie cell, where the chain checks and the scan shift must fail. A list that
# names a spare still wholly on its tie cell must fail the chain tracer, the flat skew and the layout
# targets on the top as built. The flat skew must fail with twenty buffers ahead of a slice's clock
# pin, the hold margins with 10 ps more hold uncertainty, and the IR sum with the top's VDD drop
# raised three times. The target fails if any check passes that must fail, or fails that must pass.
BAD_OUT ?= $(CHECKS_OUT)/bad
BAD_TREE_DEF ?= $(SLICE_LAYOUT)/cts/tree.def
BAD_FINAL_DEF ?= $(SLICE_FINAL)/final.def
BAD_TOP_DEF ?= $(TOP_FINAL)/malinau_pcl.def

# $(1) layout, $(2) fault, $(3) copy, $(4) level
bad_copy = FAULT=$(2) LEVEL=$(4) LAYOUT=$(1) RECORD=$(call scan_record,$(4)) OUT=$(BAD_OUT)/$(3) $(check_env) \
  $(OPENROAD) -no_init -no_splash -exit tests/scan/bad_layout.tcl > $(BAD_OUT)/$(3).log 2>&1 \
  || { tail -5 $(BAD_OUT)/$(3).log; exit 1; }; grep -h '^bad layout' $(BAD_OUT)/$(3).log
bad_layout = $(call bad_copy,$(1),$(2),$(3),pcl_slice)
bad_top_layout = $(call bad_copy,$(1),$(2),$(3),malinau_pcl)
# $(1) run name, $(2) command that must fail
expect_failure = if $(2) > $(BAD_OUT)/$(1).out 2>&1; then echo "FAIL $(1) passed"; status=1; \
  else echo "$(1) failed as it must:"; grep -h -E '^(FAIL|unknown )|^[1-9][0-9]* [a-z ]*failures$$' $(BAD_OUT)/$(1).out \
    | sed 's/^/  /'; fi
# $(1) run name, $(2) command that must pass
expect_pass = if $(2) > $(BAD_OUT)/$(1).out 2>&1; then echo "$(1) passed as it must"; \
  else echo "FAIL $(1) failed:"; grep -h '^FAIL' $(BAD_OUT)/$(1).out | sed 's/^/  /'; status=1; fi
floorplan_on = SCAN_DEF=$(1) LEVEL=$(or $(2),pcl_slice) $(check_env) $(OPENROAD) -no_init -no_splash -exit \
  scripts/check_floorplan.tcl
targets_on = LEVEL=$(1) LAYOUT=$(2) $(check_env) $(PNR) -exit scripts/layout_targets.tcl
# The level's constraints with 10 ps more hold uncertainty, which the hold margins must not absorb,
# and a flat session at FF on them: $(1) folder of the copy, $(2) top level
hold_constraints = mkdir -p $(1) && cp constraints/$(2)_func.sdc $(1)/ \
  && sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 18 /' constraints/$(2)_common.sdc \
  > $(1)/$(2)_common.sdc && ! cmp -s constraints/$(2)_common.sdc $(1)/$(2)_common.sdc
top_hold_on = LEVEL=$(2) CORNER=FF TOP_NETLIST=$(FINAL_NETLIST_$(2)) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
  TOP_SPEF=$(call level_spef,$(2),FF) SLICE_SPEF=$(call level_spef,pcl_slice,FF) MODES=func \
  SDC_PATTERN=$(1)/$(2)_MODE.sdc CHECKS=timing $(call level_used,$(2)) $(check_env) $(PNR) -exit \
  scripts/flat_timing.tcl
# A copy of a sign-off run with its VDD drop raised three times: $(1) run, $(2) copy
raised_drop = python3 tests/ir/raised_drop.py $(1) $(2) --net VDD --factor 3 --supply $(IR_SUPPLY)
# The top's checks with a used spare list: $(1) layout or netlist, $(2) list
top_chains_on = SCAN_DEF=$(1) LEVEL=malinau_pcl USED_SPARES=$(2) $(check_env) $(OPENROAD) -no_init -no_splash -exit \
  scripts/check_floorplan.tcl
top_trace_on = $(trace_chains) --settings flow/malinau_pcl.tcl --block $(SLICE_FINAL)/final.v \
  --block-settings flow/pcl_slice.tcl --block-record $(SCAN_SLICE_RECORD) --record $(SCAN_TOP_RECORD) \
  $(if $(2),--used $(2)) --report $(basename $(1)).chains $(1)
top_skew_on = LEVEL=$(or $(3),malinau_pcl) CORNER=SS TOP_NETLIST=$(1) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
  TOP_SPEF=$(call level_spef,$(or $(3),malinau_pcl),SS) SLICE_SPEF=$(call level_spef,pcl_slice,SS) MODES=func \
  SDC_PATTERN=constraints/$(or $(3),malinau_pcl)_MODE.sdc CHECKS=skew USED_SPARES=$(2) $(check_env) $(PNR) -exit \
  scripts/flat_timing.tcl
top_shift_on = $(MAKE) --no-print-directory scan-shift-final-top SCAN_FINAL_TOP_NETLIST=$(1) USED_SPARES=$(2) \
  SCAN_FINAL_SLICE_NETLIST=$(SLICE_FINAL)/final.v SCAN_FINAL_OUT=$(basename $(1))_shift

.PHONY: bad-inputs

bad-inputs: $(BAD_TREE_DEF) $(BAD_FINAL_DEF) $(BAD_TOP_DEF) $(SCAN_SLICE_RECORD) $(SCAN_TOP_RECORD) \
  $(TOP_FINAL)/malinau_pcl.v tests/scan/bad_layout.tcl $(SIM_NETLIST)
	rm -rf $(BAD_OUT)
	mkdir -p $(BAD_OUT)
	$(call bad_layout,$(BAD_TREE_DEF),scan_input,tree_scan_input)
	$(call bad_layout,$(BAD_TREE_DEF),spare_name,tree_spare_name)
	$(call bad_layout,$(BAD_TREE_DEF),spare_tie,tree_spare_tie)
	$(call bad_layout,$(BAD_FINAL_DEF),scan_input,final_scan_input)
	$(call bad_layout,$(BAD_FINAL_DEF),spare_name,final_spare_name)
	$(call bad_layout,$(BAD_FINAL_DEF),spare_tie,final_spare_tie)
	$(call bad_layout,$(BAD_FINAL_DEF),spare_groups,final_spare_groups)
	$(call bad_top_layout,$(BAD_TOP_DEF),spare_chained,top_spare_chained)
	$(call bad_top_layout,$(BAD_TOP_DEF),spare_off_chain,top_spare_off_chain)
	$(call bad_top_layout,$(TOP_FINAL_DEF),slice_clock_late,top_slice_clock_late)
	$(call raised_drop,$(SIGNOFF_TOP),$(BAD_OUT)/top_raised_drop)
	$(call hold_constraints,$(BAD_OUT)/top_hold_uncertainty,malinau_pcl)
	cp $(BAD_OUT)/top_spare_chained.used $(BAD_OUT)/top_spare_tied.used
	@status=0; \
	$(call expect_failure,chains_scan_input,$(call floorplan_on,$(BAD_OUT)/tree_scan_input.def)); \
	$(call expect_failure,chains_spare_name,$(call floorplan_on,$(BAD_OUT)/tree_spare_name.def)); \
	$(call expect_failure,chains_spare_tie,$(call floorplan_on,$(BAD_OUT)/tree_spare_tie.def)); \
	$(call expect_failure,netlist_scan_input,$(trace_chains) --settings flow/pcl_slice.tcl \
	  --record $(SCAN_SLICE_RECORD) --report $(BAD_OUT)/netlist_scan_input.txt $(BAD_OUT)/final_scan_input.v); \
	$(call expect_failure,netlist_spare_name,$(trace_chains) --settings flow/pcl_slice.tcl \
	  --record $(SCAN_SLICE_RECORD) --report $(BAD_OUT)/netlist_spare_name.txt $(BAD_OUT)/final_spare_name.v); \
	$(call expect_failure,netlist_spare_tie,$(trace_chains) --settings flow/pcl_slice.tcl \
	  --record $(SCAN_SLICE_RECORD) --report $(BAD_OUT)/netlist_spare_tie.txt $(BAD_OUT)/final_spare_tie.v); \
	$(call expect_failure,targets_spare_groups,$(call targets_on,pcl_slice,$(BAD_OUT)/final_spare_groups.def)); \
	FIGURES=$(BAD_OUT)/slice_figures.txt $(call targets_on,pcl_slice,$(BAD_FINAL_DEF)) > /dev/null 2>&1; \
	FIGURES=$(BAD_OUT)/top_figures.txt $(call targets_on,malinau_pcl,$(BAD_TOP_DEF)) > /dev/null 2>&1; \
	below() { echo $$(( $$(awk -v name=$$1 '$$1 == name {print $$2}' $$2) - 1 )); }; \
	$(call expect_failure,targets_slice_counts,SCAN_HOLD_LIMIT=$$(below scan_hold_cells $(BAD_OUT)/slice_figures.txt) \
	  $(call targets_on,pcl_slice,$(BAD_FINAL_DEF))); \
	$(call expect_failure,targets_top_counts,SCAN_HOLD_LIMIT=$$(below scan_hold_cells $(BAD_OUT)/top_figures.txt) \
	  ENTRY_STAGE_LIMIT=$$(below entry_delay_stages $(BAD_OUT)/top_figures.txt) \
	  SETUP_BUFFER_LIMIT=$$(below setup_repair_buffers $(BAD_OUT)/top_figures.txt) \
	  $(call targets_on,malinau_pcl,$(BAD_TOP_DEF))); \
	chained=$(BAD_OUT)/top_spare_chained; off_chain=$(BAD_OUT)/top_spare_off_chain; tied=$(BAD_OUT)/top_spare_tied.used; \
	$(call expect_pass,chains_top_spare_chained,$(call top_chains_on,$${chained}.def,$${chained}.used)); \
	$(call expect_failure,chains_top_spare_unlisted,$(call top_chains_on,$${chained}.def,)); \
	$(call expect_failure,chains_top_spare_off_chain,$(call top_chains_on,$${off_chain}.def,$${off_chain}.used)); \
	$(call expect_pass,netlist_top_spare_chained,$(call top_trace_on,$${chained}.v,$${chained}.used)); \
	$(call expect_failure,netlist_top_spare_unlisted,$(call top_trace_on,$${chained}.v)); \
	$(call expect_failure,netlist_top_spare_off_chain,$(call top_trace_on,$${off_chain}.v,$${off_chain}.used)); \
	$(call expect_failure,netlist_top_spare_tied,$(call top_trace_on,$(TOP_FINAL)/malinau_pcl.v,$${tied})); \
	$(call expect_pass,shift_top_spare_chained,$(call top_shift_on,$${chained}.v,$${chained}.used)); \
	$(call expect_failure,shift_top_spare_off_chain,$(call top_shift_on,$${off_chain}.v,$${off_chain}.used)); \
	$(call expect_pass,skew_top_spare_chained,$(call top_skew_on,$${chained}.v,$${chained}.used)); \
	$(call expect_failure,skew_top_spare_unlisted,$(call top_skew_on,$${chained}.v,)); \
	$(call expect_failure,skew_top_spare_tied,$(call top_skew_on,$(TOP_FINAL_NETLIST),$${tied})); \
	$(call expect_failure,targets_top_spare_tied,USED_SPARES=$${tied} $(call targets_on,malinau_pcl,$(BAD_TOP_DEF))); \
	$(call expect_failure,skew_top_slice_clock_late,$(call top_skew_on,$(BAD_OUT)/top_slice_clock_late.v)); \
	$(call expect_failure,ir_top_raised_drop,tclsh scripts/ir_sum.tcl $(SIGNOFF_SLICE) $(BAD_OUT)/top_raised_drop \
	  $(IR_SUPPLY) $(IR_SCALE) $(BAD_OUT)/ir_top_raised_drop.txt); \
	$(call expect_failure,hold_top_uncertainty,$(call top_hold_on,$(BAD_OUT)/top_hold_uncertainty,malinau_pcl)); \
	exit $$status

# BAD INPUTS OF THE 4K PART
# Each check of the 4K hierarchy must fail on a copy of the 4K top's final layout, netlist or sign-off
# run with one fault: the second slice of chain 0 off its hop (chain check, chain tracer with the scan
# shift, layout targets), a south slice turned to face away from the spine, the second row of slices
# moved to widen its channel, a slice removed, key_ready left undriven (unknown outputs after reset),
# twenty buffers ahead of a slice's clock pin (flat skew), the VDD drop of the run raised three
# times (IR sum) and 10 ps more hold uncertainty in the constraints (hold margins). The count
# figures, which have no limit at the 4K top, must fail when the environment gives each one below
# the layout's figure.
BAD_TOP4K_DEF ?= $(TOP4K_FINAL)/malinau_pcl_4k.def
BAD_TOP4K_SIGNOFF_DEF ?= $(TOP4K_FINAL_DEF)

top4k_trace_on = $(trace_chains) --settings flow/malinau_pcl_4k.tcl --block $(SLICE_FINAL)/final.v \
  --block-settings flow/pcl_slice.tcl --block-record $(SCAN_SLICE_RECORD) --record $(call scan_record,malinau_pcl_4k) \
  --report $(basename $(1)).chains $(1)
top4k_shift_on = $(MAKE) --no-print-directory scan-shift-final-top SCAN_TOP_LEVEL=malinau_pcl_4k \
  SCAN_FINAL_TOP_NETLIST=$(1) SCAN_FINAL_SLICE_NETLIST=$(SLICE_FINAL)/final.v SCAN_FINAL_OUT=$(basename $(1))_shift
top4k_xcheck_on = $(MAKE) --no-print-directory xcheck XCHECK_LEVEL=malinau_pcl_4k XCHECK_TOP_NETLIST=$(1) \
  XCHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) XCHECK_OUT=$(basename $(1))_xcheck
bad_top4k_layout = $(call bad_copy,$(BAD_TOP4K_DEF),$(1),top4k_$(1),malinau_pcl_4k)

.PHONY: bad-inputs-top4k

bad-inputs-top4k: BAD_OUT := $(CHECKS_OUT)/bad_top4k
bad-inputs-top4k: $(BAD_TOP4K_DEF) $(SCAN_SLICE_RECORD) $(call scan_record,malinau_pcl_4k) tests/scan/bad_layout.tcl \
  tests/ir/raised_drop.py $(SIM_NETLIST)
	rm -rf $(BAD_OUT)
	mkdir -p $(BAD_OUT)
	$(call bad_top4k_layout,slice_hop)
	$(call bad_top4k_layout,slice_orient)
	$(call bad_top4k_layout,row_channel)
	$(call bad_top4k_layout,slice_removed)
	$(call bad_top4k_layout,output_undriven)
	$(call bad_copy,$(BAD_TOP4K_SIGNOFF_DEF),slice_clock_late,top4k_slice_clock_late,malinau_pcl_4k)
	$(call hold_constraints,$(BAD_OUT)/top4k_hold_uncertainty,malinau_pcl_4k)
	@status=0; \
	$(call expect_failure,chains_top4k_slice_hop,$(call floorplan_on,$(BAD_OUT)/top4k_slice_hop.def,malinau_pcl_4k)); \
	$(call expect_failure,netlist_top4k_slice_hop,$(call top4k_trace_on,$(BAD_OUT)/top4k_slice_hop.v)); \
	$(call expect_failure,shift_top4k_slice_hop,$(call top4k_shift_on,$(BAD_OUT)/top4k_slice_hop.v)); \
	$(foreach fault,slice_hop slice_orient row_channel slice_removed, \
	$(call expect_failure,targets_top4k_$(fault),$(call targets_on,malinau_pcl_4k,$(BAD_OUT)/top4k_$(fault).def)); \
	) \
	FIGURES=$(BAD_OUT)/top4k_figures.txt $(call targets_on,malinau_pcl_4k,$(BAD_TOP4K_DEF)) > /dev/null 2>&1; \
	below() { echo $$(( $$(awk -v name=$$1 '$$1 == name {print $$2}' $$2) - 1 )); }; \
	$(call expect_failure,targets_top4k_counts,SCAN_HOLD_LIMIT=$$(below scan_hold_cells $(BAD_OUT)/top4k_figures.txt) \
	  ENTRY_STAGE_LIMIT=$$(below entry_delay_stages $(BAD_OUT)/top4k_figures.txt) \
	  SETUP_BUFFER_LIMIT=$$(below setup_repair_buffers $(BAD_OUT)/top4k_figures.txt) \
	  $(call targets_on,malinau_pcl_4k,$(BAD_TOP4K_DEF))); \
	$(call expect_failure,xcheck_top4k_output_undriven,$(call top4k_xcheck_on,$(BAD_OUT)/top4k_output_undriven.v)); \
	$(call expect_failure,skew_top4k_slice_clock_late,$(call top_skew_on,$(BAD_OUT)/top4k_slice_clock_late.v,,malinau_pcl_4k)); \
	if $(call raised_drop,$(SIGNOFF_TOP4K),$(BAD_OUT)/top4k_raised_drop) > $(BAD_OUT)/top4k_raised_drop.log 2>&1; then \
	  $(call expect_failure,ir_top4k_raised_drop,tclsh scripts/ir_sum.tcl $(SIGNOFF_SLICE) $(BAD_OUT)/top4k_raised_drop \
	    $(IR_SUPPLY) $(IR_SCALE) $(BAD_OUT)/ir_top4k_raised_drop.txt); \
	else \
	  echo "FAIL ir_top4k_raised_drop can't run: $$(tail -n 1 $(BAD_OUT)/top4k_raised_drop.log)"; status=1; \
	fi; \
	$(call expect_failure,hold_top4k_uncertainty,$(call top_hold_on,$(BAD_OUT)/top4k_hold_uncertainty,malinau_pcl_4k)); \
	exit $$status

# IR MAPS
# Each level's drop at 1.25 times peak power, with the scale that the hierarchy's IR sum found for that
# run, and the die with each slice's drop added to the top's, which the IR sum writes already scaled.
# The slice's map is drawn with the 2K part's, since both parts hold the same slice run.
# $(1) voltage file, $(2) net, $(3) scale, $(4) picture name, $(5) title
define ir_map
	summary=$$(tclsh scripts/ir_map.tcl $(1) $(2) $(IR_SUPPLY) $(3) $(CHECKS_OUT)/ir/$(4).ppm $(CHECKS_OUT)/ir/$(4).csv) \
	&& echo "$$summary" \
	&& worst=$$(echo "$$summary" | sed -n 's/.*worst drop \([0-9.]*\) mV.*/\1/p') \
	&& convert $(CHECKS_OUT)/ir/$(4).ppm -scale 800x -strip -background white -font DejaVu-Sans -pointsize 18 \
	  -gravity south -splice 0x30 -annotate +0+6 "$(5) at $(IR_SCALE) times peak power, blue 0 to red $$worst mV" \
	  $(CHECKS_OUT)/ir/$(4).png
endef

# $(1) level, $(2) IR sum
ir_scale = $$(awk '$$1 == "SCALE" && $$2 == "$(1)" && $$4 == "$(call signoff_out,$(1))" {print $$3}' $(2) 2>/dev/null)

# $(1) top level, $(2) levels drawn alone
define ir_maps
	mkdir -p $(CHECKS_OUT)/ir
	@status=0; \
	$(foreach level,$(2),$(foreach net,VDD VSS, \
	scale=$(call ir_scale,$(level),$(IR_SUM_$(1))); \
	if [ -z "$$scale" ]; then \
	  echo "FAIL $(level) $(net): $(IR_SUM_$(1)) gives no peak scale for $(call signoff_out,$(level))"; status=1; \
	else \
	  $(call ir_map,$(call signoff_out,$(level))/ir/$(net).voltage.csv,$(net),$$scale,$(level)_$(net),$(level) $(net) drop) \
	  || status=1; \
	fi; \
	)) \
	$(foreach net,VDD VSS, \
	if [ -n "$(call ir_scale,pcl_slice,$(IR_SUM_$(1)))" ] && [ -n "$(call ir_scale,$(1),$(IR_SUM_$(1)))" ] \
	  && grep -q "^COMBINED $(IR_COMBINED_$(1))$$" $(IR_SUM_$(1)); then \
	  $(call ir_map,$(IR_COMBINED_$(1))/$(net).voltage.csv,$(net),1.0,$(1)_sum_$(net),$(1) $(net) drop of both levels) \
	  || status=1; \
	else \
	  echo "FAIL $(1) $(net) drop of both levels: $(IR_SUM_$(1)) holds no map of both runs at their peak"; status=1; \
	fi; \
	) \
	exit $$status
endef

ir-maps:
	$(call ir_maps,malinau_pcl,pcl_slice malinau_pcl)

ir-maps-top4k:
	$(call ir_maps,malinau_pcl_4k,malinau_pcl_4k)

# WHOLE SIGN-OFF
# The slice and both tops from a clean checkout to GDS, the sign-off command on each, the checks above
# on both hierarchies and memory BIST on every final netlist. Each top's run judges its level against
# the slice's whole run, so the slice's run ends before either top's starts, while both tops are laid
# out beside it. The two tops' runs then go side by side. A release run records its figures (make
# signoff SIGNOFF_FLAGS=--record), and make release then applies the release bars to all three, which
# compare their figures with that record.
PARALLEL = $(MAKE) -k --no-print-directory --output-sync=recurse -j$(1)

.PHONY: signoff

signoff:
	status=0; \
	$(MAKE) slice-final || exit 1; \
	$(call PARALLEL,3) signoff-slice top-final top4k-final || status=1; \
	test -f $(TOP_FINAL)/malinau_pcl.gds && test -f $(TOP4K_FINAL)/malinau_pcl_4k.gds || exit 1; \
	$(call PARALLEL,2) signoff-top signoff-top4k || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) bist-final || status=1; \
	$(MAKE) bist-final-top4k || status=1; \
	exit $$status

# RELEASE
# $(1) configuration, $(2) run name
release_run = mkdir -p build/signoff; signoff run signoff/$(1).toml --release --out build/signoff/$(2) \
  > build/signoff/$(2).log 2>&1; status=$$?; tail -3 build/signoff/$(2).log; exit $$status

.PHONY: release release-slice release-top release-top4k

release:
	$(call PARALLEL,3) release-slice release-top release-top4k

release-slice:
	$(call release_run,pcl_slice,slice_release)

release-top:
	$(call release_run,malinau_pcl,top_release)

release-top4k:
	$(call release_run,malinau_pcl_4k,top4k_release)

# SPARE TABLES
# The integration notes list each level's spare groups from its final DEF, with the cells in use
# marked where USED_SPARES lists them.
SPARE_TOP_DEF ?= $(TOP_FINAL_DEF)
SPARE_TOP_USED ?= $(USED_SPARES)

.PHONY: spare-tables

spare-tables:
	python3 scripts/spare_table.py $(SLICE_FINAL_DEF) --prefix spare_ --title Slice > doc/spare_cells_pcl_slice.rst
	python3 scripts/spare_table.py $(SPARE_TOP_DEF) --prefix spare_ --title Top $(if $(SPARE_TOP_USED),--used $(SPARE_TOP_USED)) \
	  > doc/spare_cells_malinau_pcl.rst
