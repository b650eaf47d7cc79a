# FUNCTIONAL ECO OF THE TOP
# The method of release 1.2, kept for the next change and left out of sign-off. The RTL patched by
# eco/*.patch is synthesised, the registers whose next state changed are found against the top's own
# synthesis netlist, and their patch is placed and routed into the top's final database. A later ECO
# adds its own patches and sign-off configuration.
ECO_LAYOUT := build/malinau_pcl_eco
ECO_FINAL := $(ECO_LAYOUT)/final
ECO_PLAN := $(ECO_LAYOUT)/plan
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,'$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*')
ECO_STAGE := flow/malinau_pcl.tcl flow/malinau_pcl_closure.tcl flow/malinau_pcl_eco.tcl $(LAYOUT_COMMON)

.PHONY: eco-plan eco-layout eco-gds eco-final eco-picture

eco-plan: $(ECO_PLAN)/plan.txt
eco-layout: $(ECO_FINAL)/malinau_pcl.def
eco-gds: $(ECO_FINAL)/malinau_pcl.gds
eco-final: eco-layout eco-gds

# Connections of both synthesis netlists and of the start database, with the layout's flat names.
define eco_dump
	mkdir -p $(ECO_PLAN)
	$(RUN_STAGE) $(ECO_PLAN)/.$(1).stamp $@ $^ -- sh -c '$(call layout_env,malinau_pcl,$(TOP_SDC)) \
	  BUILD_DIR=$(ECO_LAYOUT) $(2) $(PNR) -exit flow/netlist_dump.tcl > $(ECO_PLAN)/$(1).log 2>&1'
endef

$(ECO_PLAN)/old_synth.txt: $(TOP_SYNTH)/synth.v flow/netlist_dump.tcl $(ECO_STAGE)
	$(call eco_dump,old_synth,DUMP_NETLIST=$< DUMP_OUT=$@)

$(ECO_PLAN)/new_synth.txt: $(ECO_SYNTH)/synth.v flow/netlist_dump.tcl $(ECO_STAGE)
	$(call eco_dump,new_synth,DUMP_NETLIST=$< DUMP_OUT=$@)

$(ECO_PLAN)/start.txt: $(TOP_FINAL)/malinau_pcl.def flow/netlist_dump.tcl $(ECO_STAGE)
	$(call eco_dump,start,DUMP_DB=$(TOP_FINAL)/malinau_pcl.odb DUMP_OUT=$@)

# The plan's proofs run in an SMT solver beside the script.
$(ECO_PLAN)/plan.txt: $(ECO_PLAN)/old_synth.txt $(ECO_PLAN)/new_synth.txt $(ECO_PLAN)/start.txt $(ECO_SYNTH)/synth.v \
  $(ECO_PATCHES) scripts/eco_cones.py $(RUN_STAGE)
	$(RUN_STAGE) $(ECO_PLAN)/.plan.stamp $@ $^ -- sh -c '$(PYTHON_EXE) scripts/eco_cones.py --top malinau_pcl \
	  --prefix eco1 --old $(ECO_PLAN)/old_synth.txt --new $(ECO_PLAN)/new_synth.txt --layout $(ECO_PLAN)/start.txt \
	  --netlist $(ECO_SYNTH)/synth.v --patches $(ECO_PATCHES) --liberty $(ECO_LIBERTY) --plan $@ \
	  > $(ECO_PLAN)/plan.log 2>&1 || { cat $(ECO_PLAN)/plan.log; exit 1; }'

# The session holds the fast corner, at which the changed registers' hold is read.
$(ECO_FINAL)/malinau_pcl.def: $(ECO_PLAN)/plan.txt $(TOP_FINAL)/malinau_pcl.def $(TOP_SDC) flow/top_functional_eco.tcl \
  $(ECO_STAGE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_functional_eco,eco,BUILD_DIR=$(ECO_LAYOUT) CORNER=FF \
	  ECO_PLAN=$(ECO_PLAN)/plan.txt)

$(ECO_FINAL)/malinau_pcl.odb $(ECO_FINAL)/malinau_pcl.v: $(ECO_FINAL)/malinau_pcl.def

$(ECO_FINAL)/malinau_pcl.gds: $(ECO_FINAL)/malinau_pcl.def $(TOP_SLICE_GDS) $(SLICE_VIEWS)/pcl_slice.lef $(GDS_MERGE) \
  $(RUN_STAGE)
	$(RUN_STAGE) $(ECO_FINAL)/.gds.stamp $@ $^ -- sh -c '$(PYTHON_EXE) $(GDS_MERGE) --def $< --top malinau_pcl \
	  $(TOP_GDS_SOURCES) --out $@ > $(ECO_FINAL)/gds.log 2>&1'

# Timing and clock reports of the ECO'd top at each corner, one corner a session.
$(ECO_FINAL)/malinau_pcl_check_%.rpt: $(ECO_FINAL)/malinau_pcl.def $(TOP_SDC) flow/top_stage_check.tcl $(TOP_CLOSURE)
	$(call layout_stage,malinau_pcl,$(TOP_SDC),top_stage_check,check_$*,BUILD_DIR=$(ECO_LAYOUT) CORNER=$* \
	  STAGE=final/malinau_pcl)

# PICTURE
eco-picture: runs/malinau_pcl_eco_routed.png

runs/malinau_pcl_eco_routed.png: $(ECO_FINAL)/malinau_pcl.def flow/picture.tcl flow/malinau_pcl.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow LEVEL=malinau_pcl BUILD_ROOT=build PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$< PICTURE=$(ECO_FINAL)/routed.png PICTURE_WIDTH=$$(( 2 * $(PICTURE_WIDTH) )) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1
	convert $(ECO_FINAL)/routed.png -resize $(PICTURE_WIDTH)x -strip -colors 32 $@

# TIMING AT THE CHANGED REGISTERS
# Before and after the ECO, for its record: the start database with its own extraction, and the ECO'd one.
.PHONY: eco-endpoints

eco-endpoints: $(foreach corner,SS FF,$(ECO_LAYOUT)/eco/endpoints_start_$(corner).rpt $(ECO_LAYOUT)/eco/endpoints_eco_$(corner).rpt)

$(ECO_LAYOUT)/eco/endpoints_start_%.rpt: $(ECO_PLAN)/plan.txt $(TOP_FINAL)/malinau_pcl.def flow/eco_endpoints.tcl $(ECO_STAGE)
	$(call layout_env,malinau_pcl,$(TOP_SDC)) BUILD_DIR=$(ECO_LAYOUT) CORNER=$* ECO_PLAN=$< \
	  ENDPOINT_DB=$(TOP_FINAL)/malinau_pcl.odb ENDPOINT_SPEF=$(TOP_FINAL)/malinau_pcl_$*.spef ENDPOINT_REPORT=$@ \
	  $(PNR) -exit flow/eco_endpoints.tcl > $(ECO_LAYOUT)/eco/endpoints_start_$*.log 2>&1

$(ECO_LAYOUT)/eco/endpoints_eco_%.rpt: $(ECO_PLAN)/plan.txt $(ECO_FINAL)/malinau_pcl.def flow/eco_endpoints.tcl $(ECO_STAGE)
	$(call layout_env,malinau_pcl,$(TOP_SDC)) BUILD_DIR=$(ECO_LAYOUT) CORNER=$* ECO_PLAN=$< \
	  ENDPOINT_DB=$(ECO_FINAL)/malinau_pcl.odb ENDPOINT_SPEF=$(ECO_FINAL)/malinau_pcl_$*.spef ENDPOINT_REPORT=$@ \
	  $(PNR) -exit flow/eco_endpoints.tcl > $(ECO_LAYOUT)/eco/endpoints_eco_$*.log 2>&1
