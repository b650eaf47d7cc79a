# PROJECT CHECKS
# Measurements that the sign-off command does not make, on the outputs of a whole sign-off run of
# each level: its final DEF and netlist under layout/ and its parasitics under parasitics/.
CHECKS_OUT := build/checks
CHECK_LEVELS := pcl_slice malinau_pcl
CHECK_MODES := func shift bist
CHECK_CORNERS := SS TT FF
FLAT_CORNERS := SS FF
SIGNOFF_SLICE ?= build/signoff/slice_full
SIGNOFF_TOP ?= build/signoff/top_full
signoff_out = $(if $(filter pcl_slice,$(1)),$(SIGNOFF_SLICE),$(SIGNOFF_TOP))

SLICE_FINAL_DEF ?= $(SIGNOFF_SLICE)/layout/final.def
TOP_FINAL_DEF ?= $(SIGNOFF_TOP)/layout/final.def
SLICE_FINAL_NETLIST ?= $(SIGNOFF_SLICE)/layout/final.v
TOP_FINAL_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
SLICE_SPEF ?= $(SIGNOFF_SLICE)/parasitics/CORNER.spef
TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
TOP_SIGNOFF_REPORT ?= $(SIGNOFF_TOP)/report.json
SLICE_START_DEF ?= $(SLICE_LAYOUT)/scan/scan.def
SLICE_ABSTRACT ?= $(SLICE_VIEWS)/pcl_slice.lef
final_def = $(if $(filter pcl_slice,$(1)),$(SLICE_FINAL_DEF),$(TOP_FINAL_DEF))
level_spef = $(subst CORNER,$(2),$(if $(filter pcl_slice,$(1)),$(SLICE_SPEF),$(TOP_SPEF)))

# IR maps: the sign-off drop analysis's voltages at the peak workload's power, scaled to 1.25 times it.
IR_VOLTAGES ?= build/signoff/RUN/ir/NET.voltage.csv
IR_SCALE ?= 1.25
IR_SUPPLY ?= 0.7

check_env = FLOW_DIR=flow BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: checks layout-targets clock-skew clock-slew flat-timing xcheck-final ir-maps

# Every check runs, and the target fails after them if any failed.
checks:
	@status=0; \
	for check in layout-targets clock-skew clock-slew flat-timing xcheck-final ir-maps; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# LAYOUT TARGETS
# The top takes the slice's cell counts from the slice's own run, for the chip's SLVT share.
layout-targets:
	mkdir -p $(CHECKS_OUT)
	@status=0; \
	LEVEL=pcl_slice LAYOUT=$(SLICE_FINAL_DEF) START_LAYOUT=$(SLICE_START_DEF) ABSTRACT=$(SLICE_ABSTRACT) \
	  FIGURES=$(CHECKS_OUT)/pcl_slice_layout.txt $(check_env) \
	  $(PNR) -exit scripts/layout_targets.tcl > $(CHECKS_OUT)/pcl_slice_layout.log 2>&1 || status=1; \
	LEVEL=malinau_pcl LAYOUT=$(TOP_FINAL_DEF) SLICE_FIGURES=$(CHECKS_OUT)/pcl_slice_layout.txt \
	  FIGURES=$(CHECKS_OUT)/malinau_pcl_layout.txt $(check_env) \
	  $(PNR) -exit scripts/layout_targets.tcl > $(CHECKS_OUT)/malinau_pcl_layout.log 2>&1 || status=1; \
	grep -h -E '^(PASS|FAIL|INFO|Error)' $(CHECKS_OUT)/pcl_slice_layout.log $(CHECKS_OUT)/malinau_pcl_layout.log; \
	exit $$status

# CLOCK TREE
# One session for each level, mode and corner. $(1) script, $(2) table
define clock_sessions
	mkdir -p $(CHECKS_OUT)/clock
	rm -f $(2)
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	LEVEL=$(level) MODE=$(mode) CORNER=$(corner) LAYOUT=$(call final_def,$(level)) \
	  SPEF=$(call level_spef,$(level),$(corner)) SDC=constraints/$(level)_$(mode).sdc TABLE=$(2) $(check_env) \
	  $(PNR) -exit scripts/$(1).tcl > $(CHECKS_OUT)/clock/$(1)_$(level)_$(mode)_$(corner).log 2>&1 \
	  || { status=1; grep -h -E '^(FAIL|Error)' $(CHECKS_OUT)/clock/$(1)_$(level)_$(mode)_$(corner).log | head -5; }; \
	))) \
	grep -h -m1 -E '^(INFO no SDC)' $(CHECKS_OUT)/clock/$(1)_*.log | head -1; \
	touch $(2); cat $(2); \
	exit $$status
endef

# The top's skew is measured flat, slices included, in the flat timing sessions.
clock-skew: CHECK_LEVELS := pcl_slice
clock-skew:
	$(call clock_sessions,clock_skew,$(CHECKS_OUT)/clock_skew.txt)

clock-slew:
	$(call clock_sessions,clock_slew,$(CHECKS_OUT)/clock_slew.txt)

# FLAT TIMING AND SKEW
# One session for each corner links both levels' final netlists. It checks setup and hold at the
# sign-off corners and the clock skew of the hierarchy at every corner.
flat-timing:
	mkdir -p $(CHECKS_OUT)/flat
	rm -f $(CHECKS_OUT)/flat_timing.txt $(CHECKS_OUT)/clock_skew_flat.txt
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	CORNER=$(corner) TOP_NETLIST=$(TOP_FINAL_NETLIST) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	  TOP_SPEF=$(subst CORNER,$(corner),$(TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$(corner),$(SLICE_SPEF)) \
	  MODES="$(CHECK_MODES)" SDC_PATTERN=constraints/malinau_pcl_MODE.sdc TOP_REPORT=$(TOP_SIGNOFF_REPORT) \
	  CHECKS="$(if $(filter $(corner),$(FLAT_CORNERS)),timing skew,skew)" \
	  TABLE=$(CHECKS_OUT)/flat_timing.txt SKEW_TABLE=$(CHECKS_OUT)/clock_skew_flat.txt $(check_env) \
	  $(PNR) -exit scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/flat_$(corner).log 2>&1 || status=1; \
	grep -h -E '^(INFO|Error)' $(CHECKS_OUT)/flat/flat_$(corner).log; \
	) \
	touch $(CHECKS_OUT)/flat_timing.txt $(CHECKS_OUT)/clock_skew_flat.txt; \
	cat $(CHECKS_OUT)/flat_timing.txt $(CHECKS_OUT)/clock_skew_flat.txt; \
	exit $$status

# UNKNOWN OUTPUTS AFTER RESET
xcheck-final:
	$(MAKE) --no-print-directory xcheck XCHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	  XCHECK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) XCHECK_OUT=$(CHECKS_OUT)/xcheck

# IR MAPS
ir-maps:
	mkdir -p $(CHECKS_OUT)/ir
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach net,VDD VSS, \
	tclsh scripts/ir_map.tcl $(subst NET,$(net),$(subst RUN,$(notdir $(call signoff_out,$(level))),$(IR_VOLTAGES))) $(net) $(IR_SUPPLY) $(IR_SCALE) \
	  $(CHECKS_OUT)/ir/$(level)_$(net).ppm \
	  && convert $(CHECKS_OUT)/ir/$(level)_$(net).ppm -scale 800x -strip $(CHECKS_OUT)/ir/$(level)_$(net).png \
	  || status=1; \
	)) \
	exit $$status

# WHOLE SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each, then the checks above.
# The slice's whole run comes first, since the top's run judges its levels against it.
.PHONY: signoff

signoff:
	status=0; \
	$(MAKE) slice-final || exit 1; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) top-final || exit 1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
