# METAL-ONLY ECO OF THE TOP
# Release 1.4 reconnects spare cells in release 1.3.1's final top, which make builds first from the
# frozen sources. Every stage writes into build/malinau_pcl_eco and reads the top's final folder.
ECO_LAYOUT := build/malinau_pcl_eco
ECO_DIR := $(ECO_LAYOUT)/eco
ECO_FINAL := $(ECO_LAYOUT)/final
ECO_CORNERS := SS TT FF
ECO_PATH_RUNS := func_SS shift_SS func_FF shift_FF
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,'$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*')
ECO_STAGE := flow/malinau_pcl.tcl flow/malinau_pcl_closure.tcl flow/malinau_pcl_eco.tcl $(LAYOUT_COMMON)
ECO_START := $(TOP_FINAL)/malinau_pcl.odb $(TOP_FINAL)/malinau_pcl.def
eco_env = BUILD_DIR=$(ECO_LAYOUT) ECO_DIR=$(ECO_DIR) ECO_PLAN=$(ECO_DIR)/plan.txt

.PHONY: eco-plan eco-layout eco-gds eco-paths eco-final eco-picture

eco-plan: $(ECO_DIR)/plan.txt
eco-layout: $(ECO_FINAL)/malinau_pcl.def
eco-gds: $(ECO_FINAL)/malinau_pcl.gds
eco-paths: $(foreach run,$(ECO_PATH_RUNS),$(ECO_DIR)/paths_before_$(run).rpt $(ECO_DIR)/paths_after_$(run).rpt)
eco-final: eco-layout eco-gds eco-paths

# CHOICES
# Clock arrivals of the start on its own extraction, one corner a session.
$(ECO_DIR)/arrivals_%.txt: $(ECO_START) $(TOP_FINAL)/malinau_pcl_%.spef flow/spare_eco_arrivals.tcl $(ECO_STAGE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),spare_eco_arrivals,arrivals_$*,$(eco_env) CORNER=$* \
	  ECO_START_DB=$(TOP_FINAL)/malinau_pcl.odb ECO_START_SPEF=$(TOP_FINAL)/malinau_pcl_$*.spef ARRIVALS=$@)

$(ECO_DIR)/plan.txt: $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/arrivals_$(corner).txt) $(TOP_FINAL)/malinau_pcl.v \
  $(TOP_FINAL)/malinau_pcl.def $(TOP_LAYOUT)/cts/scan_chains.txt flow/malinau_pcl.tcl scripts/spare_eco_plan.py $(RUN_STAGE)
	$(RUN_STAGE) $(ECO_DIR)/.plan.stamp $@ $^ -- sh -c 'python3 scripts/spare_eco_plan.py \
	  --netlist $(TOP_FINAL)/malinau_pcl.v --def $(TOP_FINAL)/malinau_pcl.def \
	  --arrivals $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/arrivals_$(corner).txt) \
	  --chains $(TOP_LAYOUT)/cts/scan_chains.txt --liberty $(ECO_LIBERTY) \
	  --reach $$(sed -n "s/^set spare_reach \([0-9.]*\).*/\1/p" flow/malinau_pcl.tcl) \
	  --plan $@ --report $(ECO_DIR)/plan.rpt > $(ECO_DIR)/plan.log 2>&1 || { cat $(ECO_DIR)/plan.log; exit 1; }'

# EDIT
$(ECO_DIR)/edit.odb: $(ECO_DIR)/plan.txt $(ECO_START) flow/spare_eco_edit.tcl $(ECO_STAGE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),spare_eco_edit,edit,$(eco_env) \
	  ECO_START_DB=$(TOP_FINAL)/malinau_pcl.odb)

$(ECO_DIR)/edit.def $(ECO_DIR)/touched_nets.txt $(ECO_DIR)/used_spares.txt: $(ECO_DIR)/edit.odb

# NEW PATHS
# Before routing, the held nets keep the start's extraction and the touched nets are estimated. The
# fast corner's sessions stop the ECO if a new path's hold is under the scan hold margin.
$(ECO_DIR)/held_%.spef: $(TOP_FINAL)/malinau_pcl_%.spef $(ECO_DIR)/touched_nets.txt scripts/spef_filter.py
	python3 scripts/spef_filter.py $< $(ECO_DIR)/touched_nets.txt $@

# $(1) mode, $(2) corner
define eco_paths
$$(ECO_DIR)/paths_before_$(1)_$(2).rpt: $$(ECO_DIR)/edit.odb $$(ECO_DIR)/held_$(2).spef constraints/malinau_pcl_$(1).sdc \
  flow/spare_eco_paths.tcl $$(ECO_STAGE)
	$$(call layout_stage,malinau_pcl,constraints/malinau_pcl_$(1).sdc,spare_eco_paths,paths_before_$(1)_$(2), \
	  $$(eco_env) MODE=$(1) CORNER=$(2) PATHS_DB=$$(ECO_DIR)/edit.odb PATHS_PARASITICS=estimate:$$(ECO_DIR)/held_$(2).spef \
	  PATHS_REPORT=$$@ $(if $(filter FF,$(2)),PATHS_HOLD_MARGIN=$$(ECO_HOLD_MARGIN)))

$$(ECO_DIR)/paths_after_$(1)_$(2).rpt: $$(ECO_FINAL)/malinau_pcl.def constraints/malinau_pcl_$(1).sdc \
  flow/spare_eco_paths.tcl $$(ECO_STAGE)
	$$(call layout_stage,malinau_pcl,constraints/malinau_pcl_$(1).sdc,spare_eco_paths,paths_after_$(1)_$(2), \
	  $$(eco_env) MODE=$(1) CORNER=$(2) PATHS_DB=$$(ECO_FINAL)/malinau_pcl.odb \
	  PATHS_PARASITICS=extracted:$$(ECO_FINAL)/malinau_pcl_$(2).spef PATHS_REPORT=$$@ \
	  $(if $(filter FF,$(2)),PATHS_HOLD_MARGIN=$$(ECO_HOLD_MARGIN)))
endef
ECO_HOLD_MARGIN := $(shell sed -n 's/^set scan_hold_margin \([0-9.]*\).*/\1/p' flow/malinau_pcl_closure.tcl)
$(foreach run,$(ECO_PATH_RUNS),$(eval $(call eco_paths,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))))

# ROUTE
# The scratch session holds every other net as special wiring and routes the touched ones below the
# frozen layers. Their wiring is spliced back into the edited DEF, which fails if a held net moved.
$(ECO_DIR)/route.def: $(ECO_DIR)/edit.odb $(ECO_DIR)/paths_before_func_FF.rpt $(ECO_DIR)/paths_before_shift_FF.rpt \
  flow/spare_eco_route.tcl $(ECO_STAGE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),spare_eco_route,route,$(eco_env))

$(ECO_DIR)/splice.def: $(ECO_DIR)/edit.def $(ECO_DIR)/route.def $(ECO_DIR)/touched_nets.txt flow/malinau_pcl_eco.tcl \
  scripts/def_splice.py $(RUN_STAGE)
	$(RUN_STAGE) $(ECO_DIR)/.splice.stamp $@ $^ -- sh -c 'python3 scripts/def_splice.py --edited $(ECO_DIR)/edit.def \
	  --routed $(ECO_DIR)/route.def --touched $(ECO_DIR)/touched_nets.txt \
	  --layers $$(sed -n "s/^set eco_route_layers M[0-9]*-M\([0-9]*\).*/\1/p" flow/malinau_pcl_eco.tcl) \
	  --out $@ --report $(ECO_DIR)/splice.rpt > $(ECO_DIR)/splice.log 2>&1 || { cat $(ECO_DIR)/splice.log; exit 1; }'

# FINAL
$(ECO_FINAL)/malinau_pcl.def: $(ECO_DIR)/splice.def $(ECO_DIR)/used_spares.txt flow/spare_eco_final.tcl $(ECO_STAGE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),spare_eco_final,final,$(eco_env))

$(ECO_FINAL)/malinau_pcl.odb $(ECO_FINAL)/malinau_pcl.v $(ECO_FINAL)/used_spares.txt \
  $(foreach corner,$(ECO_CORNERS),$(ECO_FINAL)/malinau_pcl_$(corner).spef): $(ECO_FINAL)/malinau_pcl.def

$(ECO_FINAL)/malinau_pcl.gds: $(ECO_FINAL)/malinau_pcl.def $(TOP_SLICE_GDS) $(SLICE_VIEWS)/pcl_slice.lef $(GDS_MERGE) \
  $(RUN_STAGE)
	$(RUN_STAGE) $(ECO_FINAL)/.gds.stamp $@ $^ -- sh -c '$(PYTHON_EXE) $(GDS_MERGE) --def $< --top malinau_pcl \
	  $(TOP_GDS_SOURCES) --out $@ > $(ECO_FINAL)/gds.log 2>&1'

# PICTURES
# The whole die, and a window round each used group with the touched nets alone drawn over the cells.
eco-picture: runs/malinau_pcl_eco_routed.png runs/malinau_pcl_eco_nets.png

runs/malinau_pcl_eco_routed.png: $(ECO_FINAL)/malinau_pcl.def flow/picture.tcl flow/malinau_pcl.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow LEVEL=malinau_pcl BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$< PICTURE=$(ECO_FINAL)/routed.png PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1
	convert $(ECO_FINAL)/routed.png -resize $(PICTURE_WIDTH)x -strip -colors 32 $@

runs/malinau_pcl_eco_nets.png: $(ECO_FINAL)/malinau_pcl.def $(ECO_DIR)/touched_nets.txt $(ECO_FINAL)/used_spares.txt \
  scripts/eco_net_picture.py flow/picture.tcl flow/malinau_pcl.tcl
	mkdir -p $(ECO_FINAL)/pictures
	python3 scripts/eco_net_picture.py $< --touched $(ECO_DIR)/touched_nets.txt --used $(ECO_FINAL)/used_spares.txt \
	  --out $(ECO_FINAL)/pictures/touched.def --areas $(ECO_FINAL)/pictures/areas.txt
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow LEVEL=malinau_pcl BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$(ECO_FINAL)/pictures/touched.def AREAS=$(ECO_FINAL)/pictures/areas.txt PICTURE_DIR=$(ECO_FINAL)/pictures \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_FINAL)/pictures/picture.log 2>&1
	convert $$(awk '{print "$(ECO_FINAL)/pictures/" $$1 ".png"}' $(ECO_FINAL)/pictures/areas.txt) -resize x600 +append \
	  -strip -colors 64 $@
