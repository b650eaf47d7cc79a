# RELEASE DIAGNOSIS
# Cells by class and by the stage that added them, power by class at the workload, hold at the scan
# inputs by stage, the chains' hops, the spine's rows, the chains of rebuffers and setup by stage. Everything is
# read from the stage databases of one build (DIAG_BUILD) and the whole sign-off run of each level,
# and written to DIAG_OUT alone, so a finished release's build can be read in place.
DIAG_BUILD ?= build
DIAG_OUT ?= build/diagnosis
DIAG_SIGNOFF_SLICE ?= $(SIGNOFF_SLICE)
DIAG_SIGNOFF_TOP ?= $(SIGNOFF_TOP)
DIAG_SLICE := $(DIAG_BUILD)/pcl_slice
DIAG_TOP := $(DIAG_BUILD)/malinau_pcl
# The final database of a functional ECO on the top, if there is one, ends the top's stages.
DIAG_TOP_ECO ?=

# Stage databases in flow order, as label=database, the last being the final database. Release 1.2's
# flow (DIAG_FLOW=1.2) stitched after global placement and had no spare or tree sessions, and
# release 1.3's (DIAG_FLOW=1.3) had no clock ECO.
DIAG_FLOW ?= 1.3.1
ifeq ($(DIAG_FLOW),1.2)
DIAG_SLICE_STAGES ?= scan=$(DIAG_SLICE)/scan/scan.odb gplace=$(DIAG_SLICE)/place/gplace.odb \
  stitch=$(DIAG_SLICE)/place/stitch.odb dplace=$(DIAG_SLICE)/place/dplace.odb tree=$(DIAG_SLICE)/cts/tree.odb \
  hold=$(DIAG_SLICE)/cts/cts.odb groute=$(DIAG_SLICE)/route/groute.odb droute=$(DIAG_SLICE)/route/droute.odb \
  eco=$(DIAG_SLICE)/eco/eco.odb final=$(DIAG_SLICE)/final/final.odb
DIAG_TOP_STAGES ?= scan=$(DIAG_TOP)/scan/scan.odb gplace=$(DIAG_TOP)/place/gplace.odb \
  stitch=$(DIAG_TOP)/place/stitch.odb dplace=$(DIAG_TOP)/place/dplace.odb tree=$(DIAG_TOP)/cts/tree.odb \
  hold=$(DIAG_TOP)/cts/cts.odb groute=$(DIAG_TOP)/route/groute.odb ghold=$(DIAG_TOP)/route/ghold.odb \
  droute=$(DIAG_TOP)/route/droute.odb eco_setup=$(DIAG_TOP)/route/eco_setup.odb eco_hold=$(DIAG_TOP)/route/eco.odb \
  final=$(DIAG_TOP)/final/malinau_pcl.odb $(if $(DIAG_TOP_ECO),functional_eco=$(DIAG_TOP_ECO))
DIAG_CHAINS := place
else
DIAG_SLICE_STAGES ?= scan=$(DIAG_SLICE)/scan/scan.odb gplace=$(DIAG_SLICE)/place/gplace.odb \
  spares=$(DIAG_SLICE)/place/spares.odb dplace=$(DIAG_SLICE)/place/dplace.odb built=$(DIAG_SLICE)/cts/built.odb \
  stitch=$(DIAG_SLICE)/cts/stitch.odb tree=$(DIAG_SLICE)/cts/tree.odb hold=$(DIAG_SLICE)/cts/cts.odb \
  groute=$(DIAG_SLICE)/route/groute.odb droute=$(DIAG_SLICE)/route/droute.odb eco=$(DIAG_SLICE)/eco/eco.odb \
  final=$(DIAG_SLICE)/final/final.odb
DIAG_TOP_STAGES ?= scan=$(DIAG_TOP)/scan/scan.odb gplace=$(DIAG_TOP)/place/gplace.odb \
  spares=$(DIAG_TOP)/place/spares.odb dplace=$(DIAG_TOP)/place/dplace.odb built=$(DIAG_TOP)/cts/built.odb \
  stitch=$(DIAG_TOP)/cts/stitch.odb tree=$(DIAG_TOP)/cts/tree.odb hold=$(DIAG_TOP)/cts/cts.odb \
  groute=$(DIAG_TOP)/route/groute.odb ghold=$(DIAG_TOP)/route/ghold.odb droute=$(DIAG_TOP)/route/droute.odb \
  $(if $(filter 1.3,$(DIAG_FLOW)),,clock=$(DIAG_TOP)/route/clock.odb) \
  eco_setup=$(DIAG_TOP)/route/eco_setup.odb eco_hold=$(DIAG_TOP)/route/eco.odb \
  final=$(DIAG_TOP)/final/malinau_pcl.odb $(if $(DIAG_TOP_ECO),functional_eco=$(DIAG_TOP_ECO))
DIAG_CHAINS := cts
endif

# Points at which the top's clock branches are read at SS, as label,database,parasitics: the tree as
# built and after the stitch and its repair on the placement's estimate, the global routes once hold
# is repaired on them, the detailed routes, the clock ECO (release 1.3.1 on) on the flow's
# extraction, and sign-off's extraction of the final layout. Release 1.3 (DIAG_FLOW=1.3) has no
# clock ECO; release 1.2 (DIAG_FLOW=1.2) had no separate built tree either.
DIAG_BRANCH_POINTS ?= $(if $(filter 1.2,$(DIAG_FLOW)),,built,$(DIAG_TOP)/cts/built.odb,placement) \
  tree,$(DIAG_TOP)/cts/tree.odb,placement \
  groute,$(DIAG_TOP)/route/ghold.odb,global_routing=$(DIAG_TOP)/route/ghold.guide \
  droute,$(DIAG_TOP)/route/droute.odb,$(DIAG_TOP)/route/droute_SS.spef \
  $(if $(filter 1.2 1.3,$(DIAG_FLOW)),,clock,$(DIAG_TOP)/route/clock.odb,$(DIAG_TOP)/route/clock_SS.spef) \
  signoff,$(DIAG_TOP)/final/malinau_pcl.odb,$(DIAG_SIGNOFF_TOP)/parasitics/SS.spef
DIAG_BRANCH_TITLE ?= Clock branches of the top
DIAG_BRANCH_TABLE ?= $(DIAG_OUT)/clock_branches.rst

# Hold sessions of the flow's stages at FF, as label,database,parasitics: placement, global_routing=GUIDES
# or an extracted file. The flow's extraction writes the same values for every corner.
DIAG_SLICE_HOLD ?= tree,$(DIAG_SLICE)/cts/tree.odb,placement hold,$(DIAG_SLICE)/cts/cts.odb,placement \
  droute,$(DIAG_SLICE)/route/droute.odb,$(DIAG_SLICE)/route/droute_SS.spef \
  eco,$(DIAG_SLICE)/eco/eco.odb,$(DIAG_SLICE)/eco/eco.spef
DIAG_TOP_HOLD ?= hold,$(DIAG_TOP)/cts/cts.odb,placement \
  groute,$(DIAG_TOP)/route/groute.odb,global_routing=$(DIAG_TOP)/route/groute.guide \
  ghold,$(DIAG_TOP)/route/ghold.odb,global_routing=$(DIAG_TOP)/route/ghold.guide \
  droute,$(DIAG_TOP)/route/droute.odb,$(DIAG_TOP)/route/droute_SS.spef \
  eco_before,$(DIAG_TOP)/route/eco_setup.odb,$(DIAG_TOP)/route/eco_before_FF.spef \
  eco,$(DIAG_TOP)/route/eco.odb,$(DIAG_TOP)/route/eco_FF.spef

# Setup sessions of the top's stages at SS, against the detailed route's extraction.
DIAG_TOP_SETUP ?= tree,$(DIAG_TOP)/cts/cts.odb,placement \
  groute,$(DIAG_TOP)/route/groute.odb,global_routing=$(DIAG_TOP)/route/groute.guide

# Sign-off holds hold at zero slack, the clock uncertainty of the constraints aside.
DIAG_SIGNOFF_MARGIN ?= 0

# The spine's rows in bins across the top, at these stages, with totals over ranges of x in um.
DIAG_SPINE_BIN ?= 10
DIAG_SPINE_LAYOUTS ?= gplace=$(DIAG_TOP)/place/gplace.odb dplace=$(DIAG_TOP)/place/dplace.odb \
  groute=$(DIAG_TOP)/route/groute.odb final=$(lastword $(subst =, ,$(lastword $(DIAG_TOP_STAGES))))
DIAG_SPINE_RANGES ?= {50 230} {230 330}

diag_env = FLOW_DIR=flow BUILD_ROOT=$(DIAG_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
diag_signoff = $(if $(filter pcl_slice,$(1)),$(DIAG_SIGNOFF_SLICE),$(DIAG_SIGNOFF_TOP))
diag_stages = $(if $(filter pcl_slice,$(1)),$(DIAG_SLICE_STAGES),$(DIAG_TOP_STAGES))
diag_hold_stages = $(if $(filter pcl_slice,$(1)),$(DIAG_SLICE_HOLD),$(DIAG_TOP_HOLD))
diag_layout = $(if $(filter pcl_slice,$(1)),$(DIAG_SLICE),$(DIAG_TOP))
comma := ,

DIAG_LEVELS := pcl_slice malinau_pcl

.PHONY: diagnosis diagnosis-classes diagnosis-power diagnosis-hold diagnosis-hops diagnosis-spine \
  diagnosis-functional-hold diagnosis-clock-branches \
  diagnosis-rebuffers diagnosis-setup

# Every step runs each time, since its inputs are another build's databases.
diagnosis: diagnosis-classes diagnosis-power diagnosis-hold diagnosis-hops diagnosis-spine diagnosis-rebuffers \
  diagnosis-setup

# CELL CLASSES
# $(1) level
define diag_classes
	LEVEL=$(1) STAGE_DBS="$(call diag_stages,$(1))" CLASS_TABLE=$(DIAG_OUT)/$(1)_classes.tsv \
	  CLASS_SUMMARY=$(DIAG_OUT)/$(1)_classes.txt $(diag_env) $(PNR) -exit scripts/cell_classes.tcl \
	  > $(DIAG_OUT)/$(1)_classes.log 2>&1 || { tail -5 $(DIAG_OUT)/$(1)_classes.log; exit 1; }
	cat $(DIAG_OUT)/$(1)_classes.txt

endef

diagnosis-classes:
	mkdir -p $(DIAG_OUT)
	$(foreach level,$(DIAG_LEVELS),$(call diag_classes,$(level)))

# POWER BY CLASS
# Sign-off's layout, parasitics and workload activity at its power corner. The top counts each slice
# at the slice's own total.
# $(1) level, $(2) further environment
define diag_power
	LEVEL=$(1) CORNER=TT LAYOUT=$(call diag_signoff,$(1))/layout/final.def SPEF=$(call diag_signoff,$(1))/parasitics/TT.spef \
	  ACTIVITY=$(call diag_signoff,$(1))/activity/activity.tcl CLASS_TABLE=$(DIAG_OUT)/$(1)_classes.tsv \
	  POWER_SUMMARY=$(DIAG_OUT)/$(1)_power.txt $(2) $(diag_env) $(PNR) -exit scripts/class_power.tcl \
	  > $(DIAG_OUT)/$(1)_power.log 2>&1 || { tail -5 $(DIAG_OUT)/$(1)_power.log; exit 1; }
	cat $(DIAG_OUT)/$(1)_power.txt
endef

diagnosis-power: diagnosis-classes
	$(call diag_power,pcl_slice)
	$(call diag_power,malinau_pcl,BLOCK_POWER="pcl_slice $$(awk '$$1 == "total_mw" {print $$2}' $(DIAG_OUT)/pcl_slice_power.txt)")

# HOLD AT THE SCAN INPUTS
# Each stage of the flow in its own session with the flow's functional constraints, and sign-off's
# layout and extraction in the scan shift mode, then the stages against sign-off pin by pin.
# $(1) level, $(2) label, $(3) layout, $(4) parasitics, $(5) mode, $(6) check and corner, $(7) pins
define diag_slack_session
	LEVEL=$(1) CORNER=$(word 2,$(6)) SIDE=$(word 1,$(6)) PINS='$(7)' LAYOUT=$(3) PARASITICS=$(4) SDC=constraints/$(1)_$(5).sdc \
	  OUT=$(DIAG_OUT)/$(1)_$(word 1,$(6))_$(2).tsv $(diag_env) $(PNR) -exit scripts/pin_slack.tcl \
	  > $(DIAG_OUT)/$(1)_$(word 1,$(6))_$(2).log 2>&1 || { tail -5 $(DIAG_OUT)/$(1)_$(word 1,$(6))_$(2).log; exit 1; }

endef
diag_hold_session = $(call diag_slack_session,$(1),$(2),$(3),$(4),$(5),min FF,*/SI)

diag_field = $(word $(2),$(subst $(comma), ,$(1)))

# $(1) level
define diag_hold
	$(call diag_hold_session,$(1),signoff,$(call diag_signoff,$(1))/layout/final.def,$(call diag_signoff,$(1))/parasitics/FF.spef,shift)
	$(foreach entry,$(call diag_hold_stages,$(1)),$(call diag_hold_session,$(1),$(call diag_field,$(entry),1),$(call diag_field,$(entry),2),$(call diag_field,$(entry),3),func))
	tclsh scripts/slack_stats.tcl $(DIAG_OUT)/$(1)_min_signoff.tsv $(DIAG_SIGNOFF_MARGIN) \
	  $(foreach entry,$(call diag_hold_stages,$(1)),$(call diag_field,$(entry),1)=$(DIAG_OUT)/$(1)_min_$(call diag_field,$(entry),1).tsv) \
	  > $(DIAG_OUT)/$(1)_scan_hold.txt
	cat $(DIAG_OUT)/$(1)_scan_hold.txt

endef

diagnosis-hold:
	mkdir -p $(DIAG_OUT)
	$(foreach level,$(DIAG_LEVELS),$(call diag_hold,$(level)))

# HOLD OF THE FUNCTIONAL ENDPOINTS
# Sign-off's layout and extraction at FF in each mode, with the scan inputs left out, beside the
# worst over all endpoints in the same session and sign-off's own figure for the mode.
# $(1) level, $(2) mode
define diag_functional_hold
	$(call diag_slack_session,$(1),functional_$(2),$(call diag_signoff,$(1))/layout/final.def,$(call diag_signoff,$(1))/parasitics/FF.spef,$(2),min FF,functional)
	grep -q '"hold_slack_$(2)_FF_ns"' $(call diag_signoff,$(1))/report.json \
	  || { echo "$(call diag_signoff,$(1))/report.json has no hold_slack_$(2)_FF_ns"; exit 1; }
	{ printf '%-11s %-5s ' $(1) $(2); \
	  awk '/^functional endpoints:/ {f = $$(NF - 3); at = $$NF} /^pins functional:/ {a = $$(NF - 4)} \
	    END {if (f == "" || a == "") exit 1; printf "functional %7s ps  all %7s ps  ", f, a}' \
	    $(DIAG_OUT)/$(1)_min_functional_$(2).log; \
	  grep -o '"hold_slack_$(2)_FF_ns": *[-0-9.e]*' $(call diag_signoff,$(1))/report.json \
	    | head -1 | awk '{printf "signoff %6.1f ps  ", $$2 * 1000}'; \
	  awk '/^functional endpoints:/ {print "at " $$NF}' $(DIAG_OUT)/$(1)_min_functional_$(2).log; \
	} >> $(DIAG_OUT)/functional_hold.txt

endef

diagnosis-functional-hold:
	mkdir -p $(DIAG_OUT)
	rm -f $(DIAG_OUT)/functional_hold.txt
	$(foreach level,$(DIAG_LEVELS),$(foreach mode,func shift bist,$(call diag_functional_hold,$(level),$(mode))))
	cat $(DIAG_OUT)/functional_hold.txt

# CLOCK BRANCHES
# The leaf groups, the clock paths of sign-off's earliest and latest registers, and every tree net at
# each point, then their tables. The sign-off session runs first and names the two registers.
# $(1) label, $(2) database, $(3) parasitics, $(4) registers of the paths
define diag_branch_session
	LEVEL=malinau_pcl CORNER=SS DB=$(2) PARASITICS=$(3) SDC=$(firstword $(TOP_SDC)) PATH_SINKS='$(4)' \
	  OUT=$(DIAG_OUT)/branches_$(1).txt PATHS_OUT=$(DIAG_OUT)/branches_$(1)_paths.txt \
	  TREE_OUT=$(DIAG_OUT)/branches_$(1)_tree.txt $(diag_env) $(PNR) -exit scripts/clock_branches.tcl \
	  > $(DIAG_OUT)/branches_$(1).log 2>&1 || { tail -5 $(DIAG_OUT)/branches_$(1).log; exit 1; }

endef
diag_branch_labels = $(foreach entry,$(DIAG_BRANCH_POINTS),$(call diag_field,$(entry),1))

diagnosis-clock-branches:
	mkdir -p $(DIAG_OUT)
	$(foreach entry,$(filter signoff$(comma)%,$(DIAG_BRANCH_POINTS)),$(call diag_branch_session,signoff,$(call diag_field,$(entry),2),$(call diag_field,$(entry),3),auto))
	$(foreach entry,$(filter-out signoff$(comma)%,$(DIAG_BRANCH_POINTS)),$(call diag_branch_session,$(call diag_field,$(entry),1),$(call diag_field,$(entry),2),$(call diag_field,$(entry),3),from:$(DIAG_OUT)/branches_signoff_paths.txt))
	python3 scripts/clock_branches.py --title "$(DIAG_BRANCH_TITLE)" --out $(DIAG_BRANCH_TABLE) \
	  $(foreach label,$(diag_branch_labels),$(label)=$(DIAG_OUT)/branches_$(label))
	sed -n '/^Top registers/,/^Every leaf/p' $(DIAG_BRANCH_TABLE)

# HOPS OF THE CHAINS
# Sign-off's layout and extraction at FF in the scan shift mode.
# $(1) level
define diag_hops
	LEVEL=$(1) MODE=shift CORNER=FF LAYOUT=$(call diag_signoff,$(1))/layout/final.def \
	  SPEF=$(call diag_signoff,$(1))/parasitics/FF.spef SDC=constraints/$(1)_shift.sdc \
	  CHAINS=$(call diag_layout,$(1))/$(DIAG_CHAINS)/scan_chains.txt HOPS=$(DIAG_OUT)/$(1)_hops.tsv \
	  HOP_SUMMARY=$(DIAG_OUT)/$(1)_hops.txt $(diag_env) $(PNR) -exit scripts/scan_hops.tcl \
	  > $(DIAG_OUT)/$(1)_hops.log 2>&1 || { tail -5 $(DIAG_OUT)/$(1)_hops.log; exit 1; }
	cat $(DIAG_OUT)/$(1)_hops.txt

endef

diagnosis-hops:
	mkdir -p $(DIAG_OUT)
	$(foreach level,$(DIAG_LEVELS),$(call diag_hops,$(level)))

# SPINE ROWS
diagnosis-spine: diagnosis-classes
	LEVEL=malinau_pcl LAYOUTS="$(DIAG_SPINE_LAYOUTS)" RANGES="$(DIAG_SPINE_RANGES)" BIN=$(DIAG_SPINE_BIN) \
	  CLASS_TABLE=$(DIAG_OUT)/malinau_pcl_classes.tsv SPINE_SUMMARY=$(DIAG_OUT)/malinau_pcl_spine.txt $(diag_env) \
	  $(PNR) -exit scripts/spine_rows.tcl > $(DIAG_OUT)/malinau_pcl_spine.log 2>&1 \
	  || { tail -5 $(DIAG_OUT)/malinau_pcl_spine.log; exit 1; }
	grep -E "^[a-z]+:|^ +[0-9]+ to [0-9]+ +[0-9.]+ .*$$" $(DIAG_OUT)/malinau_pcl_spine.txt | grep -E ":|^ +(0|50|230) to (330|230)"

# CHAINS OF REBUFFERS
# Sign-off's layout and extraction at SS in the functional mode.
# $(1) level
define diag_rebuffers
	LEVEL=$(1) MODE=func CORNER=SS LAYOUT=$(call diag_signoff,$(1))/layout/final.def \
	  SPEF=$(call diag_signoff,$(1))/parasitics/SS.spef SDC=constraints/$(1)_func.sdc \
	  CLASS_TABLE=$(DIAG_OUT)/$(1)_classes.tsv CHAIN_SUMMARY=$(DIAG_OUT)/$(1)_rebuffers.txt $(diag_env) \
	  $(PNR) -exit scripts/rebuffer_chains.tcl > $(DIAG_OUT)/$(1)_rebuffers.log 2>&1 \
	  || { tail -5 $(DIAG_OUT)/$(1)_rebuffers.log; exit 1; }
	cat $(DIAG_OUT)/$(1)_rebuffers.txt

endef

diagnosis-rebuffers: diagnosis-classes
	$(foreach level,$(DIAG_LEVELS),$(call diag_rebuffers,$(level)))

# SETUP BY STAGE
# The top's stages at SS against the detailed route's extraction of the same netlist, at every data
# input of a register.
diagnosis-setup:
	mkdir -p $(DIAG_OUT)
	$(call diag_slack_session,malinau_pcl,droute,$(DIAG_TOP)/route/droute.odb,$(DIAG_TOP)/route/droute_SS.spef,func,max SS,*/D)
	$(foreach entry,$(DIAG_TOP_SETUP),$(call diag_slack_session,malinau_pcl,$(call diag_field,$(entry),1),$(call diag_field,$(entry),2),$(call diag_field,$(entry),3),func,max SS,*/D))
	tclsh scripts/slack_stats.tcl $(DIAG_OUT)/malinau_pcl_max_droute.tsv 0 \
	  $(foreach entry,$(DIAG_TOP_SETUP),$(call diag_field,$(entry),1)=$(DIAG_OUT)/malinau_pcl_max_$(call diag_field,$(entry),1).tsv) \
	  > $(DIAG_OUT)/malinau_pcl_setup.txt
	cat $(DIAG_OUT)/malinau_pcl_setup.txt
