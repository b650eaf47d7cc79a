# RELEASE DIAGNOSIS
# Cells by class and by the stage that added them, and power by class at the workload. Everything is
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

# Stage databases in flow order, as label=database, the last being the final database.
DIAG_SLICE_STAGES ?= scan=$(DIAG_SLICE)/scan/scan.odb gplace=$(DIAG_SLICE)/place/gplace.odb \
  stitch=$(DIAG_SLICE)/place/stitch.odb dplace=$(DIAG_SLICE)/place/dplace.odb tree=$(DIAG_SLICE)/cts/tree.odb \
  hold=$(DIAG_SLICE)/cts/cts.odb groute=$(DIAG_SLICE)/route/groute.odb droute=$(DIAG_SLICE)/route/droute.odb \
  eco=$(DIAG_SLICE)/eco/eco.odb final=$(DIAG_SLICE)/final/final.odb
DIAG_TOP_STAGES ?= scan=$(DIAG_TOP)/scan/scan.odb gplace=$(DIAG_TOP)/place/gplace.odb \
  stitch=$(DIAG_TOP)/place/stitch.odb dplace=$(DIAG_TOP)/place/dplace.odb tree=$(DIAG_TOP)/cts/tree.odb \
  hold=$(DIAG_TOP)/cts/cts.odb groute=$(DIAG_TOP)/route/groute.odb ghold=$(DIAG_TOP)/route/ghold.odb \
  droute=$(DIAG_TOP)/route/droute.odb eco_setup=$(DIAG_TOP)/route/eco_setup.odb eco_hold=$(DIAG_TOP)/route/eco.odb \
  final=$(DIAG_TOP)/final/malinau_pcl.odb $(if $(DIAG_TOP_ECO),functional_eco=$(DIAG_TOP_ECO))

diag_env = FLOW_DIR=flow BUILD_ROOT=$(DIAG_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
diag_signoff = $(if $(filter pcl_slice,$(1)),$(DIAG_SIGNOFF_SLICE),$(DIAG_SIGNOFF_TOP))
diag_stages = $(if $(filter pcl_slice,$(1)),$(DIAG_SLICE_STAGES),$(DIAG_TOP_STAGES))

DIAG_LEVELS := pcl_slice malinau_pcl

.PHONY: diagnosis diagnosis-classes diagnosis-power

# Every step runs each time, since its inputs are another build's databases.
diagnosis: diagnosis-classes diagnosis-power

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
