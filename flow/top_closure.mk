# CLOCK TREE AND ROUTING OF THE TOP
# Settings of these stages stand in a file of their own, which the placement stages do not read.
# Both tops share these rules, as they share the placement rules in flow.mk.
TOP_SLICE_GDS ?= $(SLICE_LAYOUT)/final/pcl_slice.gds
GDS_MERGE ?= flow/gds_merge.py
PYTHON_EXE ?= python3

# Closure of one top: $(1) level, $(2) its name in the targets (top, top4k)
define top_closure
$(1)_CLOSURE := flow/$(1).tcl flow/$(1)_closure.tcl flow/stage_report.tcl flow/top_report.tcl flow/flavours.tcl flow/slew_sizing.tcl \
  $$(LAYOUT_COMMON)
# A level's flavour ECO after routing, where it has one, is read by the final stage alone.
$(1)_FINAL_ECO := $$(wildcard flow/$(1)_final_eco.tcl)
# The reader takes a relative LEF path from the DEF's folder, and made the slice an empty cell with
# only a warning, so the slice's LEF is named by its full path. The shell expands it, so that the
# stage's command, which its stamp holds, is the same in every checkout.
$(1)_GDS_SOURCES := --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $$(foreach vt,R L SL,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
  $$(foreach macro,$$(TOP_SRAMS_$(1)),$$(PLATFORM_DIR)/lef/$$(macro).lef) $$$$(pwd)/$$(SLICE_VIEWS)/pcl_slice.lef \
  --gds $$(foreach vt,R L SL,$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $$(TOP_SLICE_GDS) \
  --abstract $$(TOP_SRAMS_$(1)) fakeram_256x64

.PHONY: cts-$(2) groute-$(2) droute-$(2) clock-eco-$(2) eco-$(2) final-$(2) gds-$(2) $(2)-final signoff-$(2) $(2)-picture

cts-$(2): build/$(1)/cts/cts.odb build/$(1)/cts/cts_check_SS.rpt
groute-$(2): build/$(1)/route/groute.odb build/$(1)/route/groute_check_FF.rpt
droute-$(2): build/$(1)/route/droute.odb
clock-eco-$(2): build/$(1)/route/clock.odb
eco-$(2): build/$(1)/route/eco.odb build/$(1)/route/eco_check_SS.rpt build/$(1)/route/eco_check_FF.rpt \
  build/$(1)/route/eco_check_TT.rpt
final-$(2): build/$(1)/final/$(1).def
gds-$(2): build/$(1)/final/$(1).gds
$(2)-final: eco-$(2) final-$(2) gds-$(2)

build/$(1)/cts/built.odb: build/$(1)/place/dplace.odb $$($(1)_SDC) $$(SLICE_VIEW_FILES) flow/$$(TOP_CLOCK_TREE_$(1)).tcl \
  $$(TOP_CLOCK_HOOKS_$(1)) $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),$$(TOP_CLOCK_TREE_$(1)),tree)

build/$(1)/cts/stitch.odb: build/$(1)/cts/built.odb $$($(1)_SDC) flow/scan_stitch.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),scan_stitch,stitch,CORNER=FF)

build/$(1)/cts/scan_chains.txt build/$(1)/cts/scan_hops.txt: build/$(1)/cts/stitch.odb

build/$(1)/cts/tree.odb: build/$(1)/cts/stitch.odb $$($(1)_SDC) flow/tree_repair.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),tree_repair,repair)

build/$(1)/cts/tree.def build/$(1)/cts/tree.v: build/$(1)/cts/tree.odb

# Hold is repaired at the fast corner in a session that keeps setup at the slow one.
build/$(1)/cts/cts.odb: build/$(1)/cts/tree.odb $$($(1)_SDC) flow/hold_repair.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),hold_repair,hold,CORNERS="SS FF")

build/$(1)/route/groute.odb: build/$(1)/cts/cts.odb $$($(1)_SDC) flow/top_global_route.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_global_route,groute)

# Hold is repaired on the global routes in a session of the fast corner.
build/$(1)/route/ghold.odb: build/$(1)/route/groute.odb $$($(1)_SDC) flow/top_groute_hold.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_groute_hold,ghold,CORNER=FF)

build/$(1)/route/droute.odb: build/$(1)/route/ghold.odb $$($(1)_SDC) flow/detail_route.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),detail_route,droute,ROUTE_IN=route/ghold)

# CLOCK ECO
# On extracted wires at SS and FF, tree buffers and clock gates change threshold flavour until the
# top's registers spread within the clock ECO's aim at both corners. No wire moves, and the route ECO's fast-corner session times the
# scan hops again after it.
build/$(1)/route/clock.odb: build/$(1)/route/droute.odb $$($(1)_SDC) flow/top_clock_eco.tcl flow/clock_groups.tcl \
  flow/routed_session.tcl $$(SLICE_VIEW_FILES) $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_clock_eco,clock,CORNERS="SS FF" STAGE_IN=route/droute \
	  STAGE_OUT=route/clock)

# ROUTE ECO
# The slow corner's session sizes slew drivers and repairs setup on extracted wires, and the fast
# corner's then repairs hold. The fast corner's session comes last, since the slow corner's rerouted
# a record clock branch that its sizing had strengthened, which moved that branch 84 ps earlier at
# FF and broke hold behind it after the hold repair had run (trial closure-10).
build/$(1)/route/eco_setup.odb: build/$(1)/route/clock.odb $$($(1)_SDC) flow/top_route_eco.tcl \
  flow/routed_session.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_route_eco,eco_setup,CORNER=SS STAGE_IN=route/clock \
	  STAGE_OUT=route/eco_setup)

build/$(1)/route/eco.odb: build/$(1)/route/eco_setup.odb $$($(1)_SDC) flow/top_route_eco.tcl \
  flow/routed_session.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_route_eco,eco_hold,CORNER=FF STAGE_IN=route/eco_setup \
	  STAGE_OUT=route/eco)

# FINAL DATABASE AND VIEWS
build/$(1)/final/$(1).def: build/$(1)/route/eco.odb $$($(1)_SDC) flow/top_final.tcl $$($(1)_CLOSURE) \
  $$($(1)_FINAL_ECO)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_final,final)

build/$(1)/final/$(1).odb build/$(1)/final/$(1).v build/$(1)/final/power_sources.toml: build/$(1)/final/$(1).def

# The slice's GDS comes from its own final stage, and the merge script is the slice's too.
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def $$(TOP_SLICE_GDS) $$(SLICE_VIEWS)/pcl_slice.lef $$(GDS_MERGE) \
  $$(RUN_STAGE)
	$$(RUN_STAGE) build/$(1)/final/.gds.stamp $$@ $$^ -- sh -c '$$(PYTHON_EXE) $$(GDS_MERGE) --def $$< --top $(1) \
	  $$($(1)_GDS_SOURCES) --out $$@ > build/$(1)/final/gds.log 2>&1'

# PICTURE
$(2)-picture: runs/$(1)_routed.png
$$(eval $$(call routed_picture,$(1),build/$(1)/final/$(1).def))
endef

# Timing and clock reports of a stage at each corner, one corner a session: $(1) level, $(2) stage
define top_check
build/$(1)/$(2)_check_%.rpt: build/$(1)/$(2).odb $$($(1)_SDC) flow/top_stage_check.tcl $$($(1)_CLOSURE)
	$$(call layout_stage,$(1),$$($(1)_SDC),top_stage_check,$(notdir $(2))_check_$$*,CORNER=$$* STAGE=$(2))
endef

$(eval $(call top_closure,malinau_pcl,top))
$(eval $(call top_closure,malinau_pcl_4k,top4k))
$(foreach level,malinau_pcl malinau_pcl_4k,$(foreach stage,cts/cts route/groute route/droute route/eco, \
  $(eval $(call top_check,$(level),$(stage)))))

TOP_CLOSURE := $(malinau_pcl_CLOSURE)
TOP_FINAL := $(TOP_LAYOUT)/final
TOP4K_FINAL := $(TOP4K_LAYOUT)/final

# SIGN-OFF
signoff-top: top-final
	signoff run signoff/malinau_pcl.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top_full > $(BUILD)/signoff_top.log 2>&1; \
	  status=$$?; tail -40 $(BUILD)/signoff_top.log; exit $$status

# The 4K top's whole run reads the slice's own run, which must have passed (signoff-slice).
signoff-top4k: top4k-final
	signoff run signoff/malinau_pcl_4k.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top4k_full \
	  > $(BUILD)/signoff_top4k.log 2>&1; status=$$?; tail -40 $(BUILD)/signoff_top4k.log; exit $$status
