# HAND-OFF
# The views for chip integration of both parts, gathered into one folder from the final databases of
# the slice and both tops and from the whole sign-off run of each, with a manifest of every file. The
# run's name is given on the command line (make handoff HANDOFF_RUN=release-1) and goes into the
# manifest.
HANDOFF_RUN ?=

HANDOFF := build/handoff
HANDOFF_TOP_FINAL := $(TOP_FINAL)
HANDOFF_TOP4K_FINAL := $(TOP4K_FINAL)
HANDOFF_TOP_REPORT := $(TOP_SIGNOFF_REPORT)
HANDOFF_TOP4K_REPORT := $(TOP4K_SIGNOFF_REPORT)
HANDOFF_CHECKS := $(CHECKS_OUT)
HANDOFF_BUILD ?= slice-final top-final top4k-final
HANDOFF_LOGS := $(HANDOFF)_logs
HANDOFF_TOPS := malinau_pcl malinau_pcl_4k
HANDOFF_LEVELS := pcl_slice $(HANDOFF_TOPS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift bist
HANDOFF_RAILS := VDD VSS
HANDOFF_PYTHON ?= python3

# SOURCES
HANDOFF_FINAL_malinau_pcl = $(HANDOFF_TOP_FINAL)
HANDOFF_FINAL_malinau_pcl_4k = $(HANDOFF_TOP4K_FINAL)
handoff_odb = $(if $(filter pcl_slice,$(1)),$(SLICE_FINAL)/final.odb,$(HANDOFF_FINAL_$(1))/$(1).odb)
handoff_gds = $(if $(filter pcl_slice,$(1)),$(SLICE_GDS),$(HANDOFF_FINAL_$(1))/$(1).gds)
handoff_spef = $(call level_spef,$(1),$(2))
HANDOFF_REPORTS := $(SIGNOFF_SLICE)/report.json $(HANDOFF_TOP_REPORT) $(HANDOFF_TOP4K_REPORT)
HANDOFF_CONFIGS := $(foreach level,$(HANDOFF_LEVELS),signoff/$(level).toml)
# The IR maps at 1.25 times peak power come from the project's checks, one a level and rail, and one
# a part and rail with both levels' drops added.
IR_MAP_FILES ?= $(foreach level,$(HANDOFF_LEVELS),$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_CHECKS)/ir/$(level)_$(rail).png)) \
  $(foreach level,$(HANDOFF_TOPS),$(foreach rail,$(HANDOFF_RAILS),$(HANDOFF_CHECKS)/ir/$(level)_sum_$(rail).png))

# One copied file: $(1) the copy, $(2) its source
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(2)
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

HANDOFF_FILES :=

# GDS
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF)/gds/$(level).gds,$(call handoff_gds,$(level)))))

# SLICE ABSTRACT AND TIMING VIEWS
# The latency file of each corner is written with its Liberty view.
$(foreach corner,$(SLICE_CORNERS),$(eval $(SLICE_FINAL_VIEWS)/pcl_slice_$(corner).latency: \
  $(SLICE_FINAL_VIEWS)/pcl_slice_$(corner).lib))

$(eval $(call handoff_copy,$(HANDOFF)/lef/pcl_slice.lef,$(SLICE_FINAL_VIEWS)/pcl_slice.lef))
$(foreach corner,$(SLICE_CORNERS),$(foreach kind,lib latency, \
  $(eval $(call handoff_copy,$(HANDOFF)/lib/pcl_slice_$(corner).$(kind),$(SLICE_FINAL_VIEWS)/pcl_slice_$(corner).$(kind)))))

# PARASITICS
# The sign-off run's own extraction, which its timing read.
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,$(HANDOFF)/spef/$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner))))))

# CONSTRAINTS
# Each mode's SDC with the common file that it sources. The manifest holds them to the sign-off
# configurations' modes.
$(foreach level,$(HANDOFF_LEVELS),$(foreach name,$(HANDOFF_MODES) common, \
  $(eval $(call handoff_copy,$(HANDOFF)/sdc/$(level)_$(name).sdc,constraints/$(level)_$(name).sdc))))

# IR MAPS
$(foreach map,$(IR_MAP_FILES),$(eval $(call handoff_copy,$(HANDOFF)/ir/$(notdir $(map)),$(map))))

# BIST RECORD
# The memory BIST run on each part's final netlists (make bist-final, make bist-final-top4k), with the
# digests of the netlists it ran.
$(eval $(call handoff_copy,$(HANDOFF)/bist/bist_final.log,$(BIST_OUT)/run.log))
$(eval $(call handoff_copy,$(HANDOFF)/bist/netlists.sha256,$(BIST_OUT)/netlists.sha256))
$(eval $(call handoff_copy,$(HANDOFF)/bist/bist_final_top4k.log,$(BIST_TOP4K_OUT)/run.log))
$(eval $(call handoff_copy,$(HANDOFF)/bist/netlists_top4k.sha256,$(BIST_TOP4K_OUT)/netlists.sha256))

# NETLISTS
# The layout netlist keeps every cell and the supply pins. The simulation netlist leaves out the
# cells that have supply pins alone.
define handoff_netlist
HANDOFF_FILES += $(HANDOFF)/netlist/layout/$(1).v $(HANDOFF)/netlist/simulation/$(1).v
$(HANDOFF)/netlist/layout/$(1).v $(HANDOFF)/netlist/simulation/$(1).v &: $(call handoff_odb,$(1)) \
  scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF)/netlist/layout $(HANDOFF)/netlist/simulation $(HANDOFF_LOGS)
	rm -f $(HANDOFF)/netlist/layout/$(1).v $(HANDOFF)/netlist/simulation/$(1).v
	ODB=$(call handoff_odb,$(1)) LAYOUT_NETLIST=$(HANDOFF)/netlist/layout/$(1).v \
	  SIMULATION_NETLIST=$(HANDOFF)/netlist/simulation/$(1).v \
	  $(PNR) -exit scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist_$(1).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/netlist_$(1).log; exit 1; }
	grep -h '^netlist:' $(HANDOFF_LOGS)/netlist_$(1).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# MANIFEST
# The GDS, the slice's views and the mode SDCs must be the files that the sign-off runs judged.
HANDOFF_JUDGED := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds) $(HANDOFF)/lef/pcl_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(HANDOFF)/lib/pcl_slice_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc))

.PHONY: handoff handoff-run

handoff-run:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run, as in make handoff HANDOFF_RUN=release-1"; exit 1; }

handoff: handoff-run $(HANDOFF_BUILD) $(HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF_CONFIGS) \
  scripts/handoff_manifest.py
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --run $(HANDOFF_RUN) \
	  --reports $(HANDOFF_REPORTS) --configs $(HANDOFF_CONFIGS) --judged $(HANDOFF_JUDGED) \
	  --files $(HANDOFF_FILES)
