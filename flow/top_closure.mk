# CLOCK TREE AND ROUTING OF THE TOP
# Settings of these stages stand in a file of their own, which the placement stages do not read.
TOP_CLOSURE := flow/malinau_pcl.tcl flow/malinau_pcl_closure.tcl flow/stage_report.tcl flow/top_report.tcl flow/flavours.tcl flow/slew_sizing.tcl \
  $(LAYOUT_COMMON)
TOP_FINAL := $(TOP_LAYOUT)/final
TOP_SLICE_GDS ?= $(SLICE_LAYOUT)/final/pcl_slice.gds
GDS_MERGE ?= flow/gds_merge.py
PYTHON_EXE ?= python3
# The reader takes a relative LEF path from the DEF's folder, and made the slice an empty cell with
# only a warning, so the slice's LEF is named by its full path.
TOP_GDS_SOURCES := --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(SLICE_VIEWS)/pcl_slice.lef) \
  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS) \
  --abstract fakeram7_64x256 fakeram_256x128 fakeram_256x64

.PHONY: cts-top groute-top droute-top clock-eco-top eco-top final-top gds-top top-final signoff-top top-picture

cts-top: $(TOP_LAYOUT)/cts/cts.odb $(TOP_LAYOUT)/cts/cts_check_SS.rpt
groute-top: $(TOP_LAYOUT)/route/groute.odb $(TOP_LAYOUT)/route/groute_check_FF.rpt
droute-top: $(TOP_LAYOUT)/route/droute.odb
clock-eco-top: $(TOP_LAYOUT)/route/clock.odb
eco-top: $(TOP_LAYOUT)/route/eco.odb $(TOP_LAYOUT)/route/eco_check_SS.rpt $(TOP_LAYOUT)/route/eco_check_FF.rpt \
  $(TOP_LAYOUT)/route/eco_check_TT.rpt
final-top: $(TOP_FINAL)/malinau_pcl.def
gds-top: $(TOP_FINAL)/malinau_pcl.gds
top-final: eco-top final-top gds-top

$(TOP_LAYOUT)/cts/built.odb: $(TOP_LAYOUT)/place/dplace.odb $(TOP_SDC) $(SLICE_VIEW_FILES) flow/top_clock_tree.tcl \
  $(PNR_HOOKS)/top_clock_tree.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_clock_tree,tree)

$(TOP_LAYOUT)/cts/stitch.odb: $(TOP_LAYOUT)/cts/built.odb $(TOP_SDC) flow/scan_stitch.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),scan_stitch,stitch,CORNER=FF)

$(TOP_LAYOUT)/cts/scan_chains.txt $(TOP_LAYOUT)/cts/scan_hops.txt: $(TOP_LAYOUT)/cts/stitch.odb

$(TOP_LAYOUT)/cts/tree.odb: $(TOP_LAYOUT)/cts/stitch.odb $(TOP_SDC) flow/tree_repair.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),tree_repair,repair)

$(TOP_LAYOUT)/cts/tree.def $(TOP_LAYOUT)/cts/tree.v: $(TOP_LAYOUT)/cts/tree.odb

# Hold is repaired at the fast corner in a session that keeps setup at the slow one.
$(TOP_LAYOUT)/cts/cts.odb: $(TOP_LAYOUT)/cts/tree.odb $(TOP_SDC) flow/hold_repair.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),hold_repair,hold,CORNERS="SS FF")

$(TOP_LAYOUT)/route/groute.odb: $(TOP_LAYOUT)/cts/cts.odb $(TOP_SDC) flow/top_global_route.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_global_route,groute)

# Hold is repaired on the global routes in a session of the fast corner.
$(TOP_LAYOUT)/route/ghold.odb: $(TOP_LAYOUT)/route/groute.odb $(TOP_SDC) flow/top_groute_hold.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_groute_hold,ghold,CORNER=FF)

$(TOP_LAYOUT)/route/droute.odb: $(TOP_LAYOUT)/route/ghold.odb $(TOP_SDC) flow/detail_route.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),detail_route,droute,ROUTE_IN=route/ghold)

# CLOCK ECO
# On extracted wires at SS and FF, tree buffers and clock gates change threshold flavour until the
# top's registers spread within the clock ECO's aim at both corners. No wire moves, and the route ECO's fast-corner session times the
# scan hops again after it.
$(TOP_LAYOUT)/route/clock.odb: $(TOP_LAYOUT)/route/droute.odb $(TOP_SDC) flow/top_clock_eco.tcl flow/clock_groups.tcl \
  flow/routed_session.tcl $(SLICE_VIEW_FILES) $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_clock_eco,clock,CORNERS="SS FF" STAGE_IN=route/droute \
	  STAGE_OUT=route/clock)

# ROUTE ECO
# The slow corner's session sizes slew drivers and repairs setup on extracted wires, and the fast
# corner's then repairs hold. The fast corner's session comes last, since the slow corner's rerouted
# a record clock branch that its sizing had strengthened, which moved that branch 84 ps earlier at
# FF and broke hold behind it after the hold repair had run (trial closure-10).
$(TOP_LAYOUT)/route/eco_setup.odb: $(TOP_LAYOUT)/route/clock.odb $(TOP_SDC) flow/top_route_eco.tcl \
  flow/routed_session.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_route_eco,eco_setup,CORNER=SS STAGE_IN=route/clock \
	  STAGE_OUT=route/eco_setup)

$(TOP_LAYOUT)/route/eco.odb: $(TOP_LAYOUT)/route/eco_setup.odb $(TOP_SDC) flow/top_route_eco.tcl \
  flow/routed_session.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_route_eco,eco_hold,CORNER=FF STAGE_IN=route/eco_setup \
	  STAGE_OUT=route/eco)

# FINAL DATABASE AND VIEWS
$(TOP_FINAL)/malinau_pcl.def: $(TOP_LAYOUT)/route/eco.odb $(TOP_SDC) flow/top_final.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_final,final)

$(TOP_FINAL)/malinau_pcl.odb $(TOP_FINAL)/malinau_pcl.v $(TOP_FINAL)/power_sources.toml: $(TOP_FINAL)/malinau_pcl.def

# The slice's GDS comes from its own final stage, and the merge script is the slice's too.
$(TOP_FINAL)/malinau_pcl.gds: $(TOP_FINAL)/malinau_pcl.def $(TOP_SLICE_GDS) $(SLICE_VIEWS)/pcl_slice.lef $(GDS_MERGE) \
  $(RUN_STAGE)
	$(RUN_STAGE) $(TOP_FINAL)/.gds.stamp $@ $^ -- sh -c '$(PYTHON_EXE) $(GDS_MERGE) --def $< --top malinau_pcl \
	  $(TOP_GDS_SOURCES) --out $@ > $(TOP_FINAL)/gds.log 2>&1'

# Timing and clock reports of a stage at each corner, one corner a session.
define top_check
$(TOP_LAYOUT)/$(1)_check_%.rpt: $(TOP_LAYOUT)/$(1).odb $(TOP_SDC) flow/top_stage_check.tcl $(TOP_CLOSURE)
	$$(call layout_stage,malinau_pcl,$(TOP_SDC),top_stage_check,$(notdir $(1))_check_$$*,CORNER=$$* STAGE=$(1))
endef
$(foreach stage,cts/cts route/groute route/droute route/eco,$(eval $(call top_check,$(stage))))

# PICTURE
top-picture: runs/malinau_pcl_routed.png
$(eval $(call routed_picture,malinau_pcl,$(TOP_FINAL)/malinau_pcl.def))

# SIGN-OFF
signoff-top: top-final
	signoff run signoff/malinau_pcl.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/top_full > $(BUILD)/signoff_top.log 2>&1; \
	  status=$$?; tail -40 $(BUILD)/signoff_top.log; exit $$status
