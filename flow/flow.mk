# LAYOUT THROUGH PLACEMENT
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE_WIDTH ?= 800

LAYOUT_COMMON := flow/platform.tcl $(RUN_STAGE)
SLICE_LAYOUT := build/pcl_slice
TOP_LAYOUT := build/malinau_pcl
# The top reads the slice's views of its final, routed database.
SLICE_VIEWS := $(SLICE_LAYOUT)/final/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pcl_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/pcl_slice_$(corner).lib)

# Environment of a stage: $(1) level, $(2) constraints of the level
layout_env = FLOW_DIR=flow LEVEL=$(1) BUILD_ROOT=build BUILD_DIR=build/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=build/$(1)/synth/synth.v SDC_FILE=$(firstword $(2))

# One stage: $(1) level, $(2) constraints, $(3) script, $(4) log name, $(5) further environment.
# PNR and RUN_STAGE come from the tools' make include.
define layout_stage
	mkdir -p $(dir $@)
	$(RUN_STAGE) $(dir $@).$(4).stamp $@ $^ -- sh -c '$(call layout_env,$(1),$(2)) $(5) \
	  $(PNR) -exit flow/$(3).tcl > $(dir $@)$(4).log 2>&1'
endef

.PHONY: floorplan place abstract ir check-floorplan layout-pictures place-slice ir-slice check-floorplan-slice

floorplan: $(SLICE_LAYOUT)/floorplan/floorplan.odb $(TOP_LAYOUT)/floorplan/floorplan.odb
place: place-slice place-top
place-slice: $(SLICE_LAYOUT)/place/dplace.odb
abstract: $(SLICE_VIEW_FILES)
ir: ir-slice ir-top
ir-slice: $(SLICE_LAYOUT)/place/ir.rpt

# SLICE
$(SLICE_LAYOUT)/floorplan/floorplan.odb: $(SLICE_SYNTH)/synth.v $(SLICE_SDC) flow/pcl_slice.tcl \
  flow/slice_floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),slice_floorplan,floorplan)

$(SLICE_LAYOUT)/pdn/pdn.odb: $(SLICE_LAYOUT)/floorplan/floorplan.odb flow/pcl_slice.tcl flow/slice_pdn.tcl \
  $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),slice_pdn,pdn)

$(SLICE_LAYOUT)/scan/scan.odb: $(SLICE_LAYOUT)/pdn/pdn.odb flow/pcl_slice.tcl flow/scan_replace.tcl \
  $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),scan_replace,scan)

$(SLICE_LAYOUT)/place/gplace.odb: $(SLICE_LAYOUT)/scan/scan.odb $(SLICE_SDC) flow/pcl_slice.tcl \
  flow/global_place.tcl flow/timing_report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),global_place,gplace)

$(SLICE_LAYOUT)/place/spares.odb: $(SLICE_LAYOUT)/place/gplace.odb $(SLICE_SDC) flow/pcl_slice.tcl \
  flow/spare_cells.tcl flow/timing_report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),spare_cells,spares)

$(SLICE_LAYOUT)/place/dplace.odb: $(SLICE_LAYOUT)/place/spares.odb $(SLICE_SDC) flow/pcl_slice.tcl \
  flow/detail_place.tcl flow/timing_report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),detail_place,dplace)

$(SLICE_LAYOUT)/place/dplace.def: $(SLICE_LAYOUT)/place/dplace.odb

$(SLICE_LAYOUT)/place/ir.rpt: $(SLICE_LAYOUT)/place/dplace.odb $(SLICE_SDC) flow/pcl_slice.tcl \
  flow/ir_report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),ir_report,ir,CORNER=TT)

# TOP LEVELS
# Both tops, the 2K part (malinau_pcl) and the 4K part (malinau_pcl_4k), are built by the same rules,
# each from its own netlist, constraints and settings (flow/LEVEL.tcl). A top names its floorplan and
# clock tree scripts, since the two parts arrange their slices differently.
TOP_FLOORPLAN_malinau_pcl := top_floorplan
TOP_FLOORPLAN_malinau_pcl_4k := top4k_floorplan
TOP_CLOCK_TREE_malinau_pcl := top_clock_tree
TOP_CLOCK_TREE_malinau_pcl_4k := top_clock_tree
TOP_CLOCK_HOOKS_malinau_pcl := $(PNR_HOOKS)/top_clock_tree.tcl
TOP_CLOCK_HOOKS_malinau_pcl_4k := $(PNR_HOOKS)/top_clock_tree.tcl $(PNR_HOOKS)/slice_clock_routing.tcl
TOP_SRAMS_malinau_pcl := fakeram7_64x256 fakeram_256x128
TOP_SRAMS_malinau_pcl_4k := fakeram7_64x256 fakeram7_256x256
TOP4K_LAYOUT := build/malinau_pcl_4k

# Placement of one top: $(1) level, $(2) its name in the targets (top, top4k)
define top_placement
$(1)_SDC := constraints/$(1)_func.sdc constraints/$(1)_common.sdc

.PHONY: place-$(2) ir-$(2) check-floorplan-$(2)

place-$(2): build/$(1)/place/dplace.odb
ir-$(2): build/$(1)/place/ir.rpt

build/$(1)/floorplan/floorplan.odb: build/$(1)/synth/synth.v $$($(1)_SDC) $$(SLICE_VIEW_FILES) \
  flow/$(1).tcl flow/$$(TOP_FLOORPLAN_$(1)).tcl $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),$$(TOP_FLOORPLAN_$(1)),floorplan)

build/$(1)/pdn/pdn.odb: build/$(1)/floorplan/floorplan.odb flow/$(1).tcl flow/top_pdn.tcl \
  $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_pdn,pdn)

build/$(1)/scan/scan.odb: build/$(1)/pdn/pdn.odb flow/$(1).tcl flow/scan_replace.tcl \
  $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),scan_replace,scan)

build/$(1)/place/gplace.odb: build/$(1)/scan/scan.odb $$($(1)_SDC) flow/$(1).tcl \
  flow/global_place.tcl flow/timing_report.tcl $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),global_place,gplace)

build/$(1)/place/spares.odb: build/$(1)/place/gplace.odb $$($(1)_SDC) flow/$(1).tcl \
  flow/spare_cells.tcl flow/timing_report.tcl $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),spare_cells,spares)

build/$(1)/place/dplace.odb: build/$(1)/place/spares.odb $$($(1)_SDC) flow/$(1).tcl \
  flow/detail_place.tcl flow/timing_report.tcl $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),detail_place,dplace)

build/$(1)/place/dplace.def: build/$(1)/place/dplace.odb

build/$(1)/place/ir.rpt: build/$(1)/place/dplace.odb $$(SLICE_LAYOUT)/place/ir.rpt $$($(1)_SDC) \
  flow/$(1).tcl flow/ir_report.tcl $$(LAYOUT_COMMON)
	$$(call layout_stage,$(1),$$($(1)_SDC),ir_report,ir,CORNER=TT)

check-floorplan-$(2): build/$(1)/place/dplace.def build/$(1)/cts/tree.def build/$(1)/cts/scan_chains.txt
	$$(call check_floorplan,$(1))
endef

# FLOORPLAN CHECK
# The floorplan is judged on the placed layout, and the chains on the tree stage's with its
# stitching record.
check_floorplan = FLOW_DIR=flow LEVEL=$(1) BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > build/$(1)/place/check_floorplan.log 2>&1 \
  || { grep FAIL build/$(1)/place/check_floorplan.log; exit 1; }

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_LAYOUT)/place/dplace.def $(SLICE_LAYOUT)/cts/tree.def $(SLICE_LAYOUT)/cts/scan_chains.txt
	$(call check_floorplan,pcl_slice)

$(eval $(call top_placement,malinau_pcl,top))
$(eval $(call top_placement,malinau_pcl_4k,top4k))

# PICTURES
# The placed layouts of both levels, for the documents, drawn from the DEF. Cells narrower than a
# pixel are not drawn, so the picture is drawn at twice its width and then scaled down.
layout-pictures: runs/pcl_slice_placed.png runs/malinau_pcl_placed.png

runs/%_placed.png: build/%/place/dplace.def flow/picture.tcl flow/%.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow LEVEL=$* BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$< PICTURE=build/$*/place/placed.png PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/place/picture.log 2>&1
	convert build/$*/place/placed.png -resize $(PICTURE_WIDTH)x -strip -colors 32 $@

# CLOCK TREE AND ROUTING OF THE SLICE
# Settings of these stages stand in a file of their own, which the placement stages do not read.
SLICE_CLOSURE := flow/pcl_slice.tcl flow/pcl_slice_closure.tcl flow/stage_report.tcl flow/flavours.tcl flow/slew_sizing.tcl \
  $(LAYOUT_COMMON)

.PHONY: cts-slice groute-slice droute-slice

cts-slice: $(SLICE_LAYOUT)/cts/cts.odb $(SLICE_LAYOUT)/cts/cts_clock_TT.rpt
groute-slice: $(SLICE_LAYOUT)/route/groute.odb $(SLICE_LAYOUT)/route/groute_clock_FF.rpt \
  $(SLICE_LAYOUT)/route/groute_clock_TT.rpt
droute-slice: $(SLICE_LAYOUT)/route/droute.odb $(SLICE_LAYOUT)/route/droute_clock_FF.rpt \
  $(SLICE_LAYOUT)/route/droute_clock_TT.rpt

# The tree is built at SS, the chains are stitched in the order of the tree's arrivals at FF, and
# the design and setup repairs then see the chains' load.
$(SLICE_LAYOUT)/cts/built.odb: $(SLICE_LAYOUT)/place/dplace.odb $(SLICE_SDC) flow/clock_tree.tcl \
  $(PNR_HOOKS)/clock_tree.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),clock_tree,tree)

$(SLICE_LAYOUT)/cts/stitch.odb: $(SLICE_LAYOUT)/cts/built.odb $(SLICE_SDC) flow/scan_stitch.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),scan_stitch,stitch,CORNER=FF)

$(SLICE_LAYOUT)/cts/scan_chains.txt $(SLICE_LAYOUT)/cts/scan_hops.txt: $(SLICE_LAYOUT)/cts/stitch.odb

$(SLICE_LAYOUT)/cts/tree.odb: $(SLICE_LAYOUT)/cts/stitch.odb $(SLICE_SDC) flow/tree_repair.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),tree_repair,repair)

$(SLICE_LAYOUT)/cts/tree.def $(SLICE_LAYOUT)/cts/tree.v: $(SLICE_LAYOUT)/cts/tree.odb

# Hold is repaired at the fast corner in a session that keeps setup at the slow one.
$(SLICE_LAYOUT)/cts/cts.odb: $(SLICE_LAYOUT)/cts/tree.odb $(SLICE_SDC) flow/hold_repair.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),hold_repair,hold,CORNERS="SS FF")

$(SLICE_LAYOUT)/cts/cts.def: $(SLICE_LAYOUT)/cts/cts.odb

$(SLICE_LAYOUT)/route/groute.odb: $(SLICE_LAYOUT)/cts/cts.odb $(SLICE_SDC) flow/global_route.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),global_route,groute)

$(SLICE_LAYOUT)/route/groute.def: $(SLICE_LAYOUT)/route/groute.odb

$(SLICE_LAYOUT)/route/droute.odb: $(SLICE_LAYOUT)/route/groute.odb $(SLICE_SDC) flow/detail_route.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),detail_route,droute)

# Timing and clock reports of a stage at another corner, one corner a session.
$(SLICE_LAYOUT)/cts/cts_clock_%.rpt: $(SLICE_LAYOUT)/cts/cts.odb $(SLICE_SDC) flow/stage_check.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),stage_check,check_$*,CORNER=$* STAGE=cts/cts)

$(SLICE_LAYOUT)/route/groute_clock_%.rpt: $(SLICE_LAYOUT)/route/groute.odb $(SLICE_SDC) flow/stage_check.tcl \
  $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),stage_check,check_$*,CORNER=$* STAGE=route/groute)

$(SLICE_LAYOUT)/route/droute_clock_%.rpt: $(SLICE_LAYOUT)/route/droute.odb $(SLICE_SDC) flow/stage_check.tcl \
  $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),stage_check,check_droute_$*,CORNER=$* STAGE=route/droute)

# ROUTED ECO, FILL AND HAND-OFF OF THE SLICE
# The ECO buffers the ports, repairs setup and hold on the routed slice's extracted wires and
# routes the new cells. The views of the hand-off are written from the final database with its
# extracted wires, one corner a session. The GDS is merged from the final DEF by the project's own
# script.
PYTHON_EXE ?= python3
SLICE_FINAL := $(SLICE_LAYOUT)/final
SLICE_FINAL_VIEWS := $(SLICE_VIEWS)
SLICE_CORNERS := SS TT FF
SLICE_FINAL_VIEW_FILES := $(SLICE_FINAL_VIEWS)/pcl_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL_VIEWS)/pcl_slice_$(corner).lib)
SLICE_GDS := $(SLICE_FINAL)/pcl_slice.gds
SLICE_SOURCES := signoff/pcl_slice_sources.toml
SLICE_GDS_SOURCES := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --abstract fakeram_256x64

.PHONY: eco-slice slice-final signoff-slice

eco-slice: $(SLICE_LAYOUT)/eco/eco.odb
slice-final: $(SLICE_GDS) $(SLICE_FINAL_VIEW_FILES) $(SLICE_FINAL)/final.v $(SLICE_SOURCES) \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/final_clock_$(corner).rpt)

# The ECO loads the slow and the fast corner, so that hold is mended without losing setup.
$(SLICE_LAYOUT)/eco/eco.odb: $(SLICE_LAYOUT)/route/droute.odb $(SLICE_SDC) flow/route_eco.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),route_eco,eco,CORNERS="SS FF")

$(SLICE_FINAL)/final.odb: $(SLICE_LAYOUT)/eco/eco.odb flow/final.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),final,final)

$(SLICE_FINAL)/final.def $(SLICE_FINAL)/final.v: $(SLICE_FINAL)/final.odb

# Timing, clock reports and parasitics (final_CORNER.spef) of the final database, one corner a
# session.
$(SLICE_FINAL)/final_clock_%.rpt: $(SLICE_FINAL)/final.odb $(SLICE_SDC) flow/stage_check.tcl $(SLICE_CLOSURE)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),stage_check,check_$*,CORNER=$* STAGE=final/final)

$(SLICE_GDS): $(SLICE_FINAL)/final.def flow/gds_merge.py $(RUN_STAGE)
	$(RUN_STAGE) $(SLICE_FINAL)/.gds.stamp $@ $^ -- sh -c '$(PYTHON_EXE) flow/gds_merge.py --def $< --top pcl_slice \
	  $(SLICE_GDS_SOURCES) --out $@ > $(SLICE_FINAL)/gds.log 2>&1'

$(SLICE_FINAL_VIEWS)/pcl_slice.lef: $(SLICE_FINAL)/final.odb flow/pcl_slice.tcl flow/abstract_lef.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),abstract_lef,abstract,VIEW_STAGE=final/final VIEW_DIR=final/views)

$(SLICE_FINAL_VIEWS)/pcl_slice_%.lib: $(SLICE_FINAL)/final.odb $(SLICE_FINAL)/final_clock_%.rpt $(SLICE_SDC) \
  flow/pcl_slice.tcl flow/timing_view.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pcl_slice,$(SLICE_SDC),timing_view,view_$*,CORNER=$* VIEW_STAGE=final/final \
	  VIEW_DIR=final/views VIEW_SPEF=$(SLICE_FINAL)/final_$*.spef)

# Feed points of the drop analysis, where the top's straps meet the slice's. The file is committed,
# so that the sign-off configuration can be read before the slice is routed.
$(SLICE_SOURCES): $(SLICE_LAYOUT)/pdn/pdn.odb flow/power_sources.tcl $(SLICE_CLOSURE)
	$(call layout_env,pcl_slice,$(SLICE_SDC)) SOURCES_FILE=$@ $(PNR) -exit flow/power_sources.tcl \
	  > $(SLICE_LAYOUT)/pdn/power_sources.log 2>&1

# PICTURES OF THE ROUTED LEVELS
# $(1) level, $(2) its final DEF
define routed_picture
runs/$(1)_routed.png: $(2) flow/picture.tcl flow/$(1).tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow LEVEL=$(1) BUILD_ROOT=build PLATFORM_DIR=$$(PLATFORM_DIR) \
	  DEF=$$< PICTURE=$(dir $(2))routed.png PICTURE_WIDTH=$$$$(( 2 * $$(PICTURE_WIDTH) )) \
	  $$(OPENROAD) -no_init -exit flow/picture.tcl > $(dir $(2))picture.log 2>&1
	convert $(dir $(2))routed.png -resize $$(PICTURE_WIDTH)x -strip -colors 32 $$@
endef

.PHONY: slice-picture

slice-picture: runs/pcl_slice_routed.png
$(eval $(call routed_picture,pcl_slice,$(SLICE_FINAL)/final.def))

# SIGN-OFF OF THE SLICE
# The whole run, every mode and check, on the final database and GDS.
signoff-slice: slice-final
	mkdir -p build/signoff
	signoff run signoff/pcl_slice.toml $(SIGNOFF_FLAGS) --out build/signoff/slice_full > build/signoff/slice_full.log 2>&1; \
	  status=$$?; tail -60 build/signoff/slice_full.log; exit $$status
include flow/top_closure.mk
