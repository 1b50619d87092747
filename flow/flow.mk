# Physical flow of the lane partition and the top

ifndef PNR
include tools/tools.mk
endif

export FLOW_THREADS := 8

LANE := build/vlsu_lane
TOP := build/vlsu
EARLY := build/signoff-early
SIGNOFF_CONFIG ?= signoff
# Whole sign-off runs: cores, and options such as --record or --release
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
PICTURES := build/pictures

KIT := $(FLOW_HOME)/platforms/asap7
KIT_NLDM := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_RUN := klayout -zz
KIT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(firstword $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))) \
    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(KIT_NLDM)/$(macro).lib)

LANE_RTL := rtl/vlsu_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/mem/*.sv rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
FLOW_LIB := flow/lib/kit.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/hold.tcl

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route lane-finish lane-views lane-equiv lane-check
.PHONY: lane-early lane-signoff
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-repair top-finish top-check top-early top-signoff top-views
.PHONY: top-congestion
.PHONY: flow-ci check-layout-fault pictures eco-pictures flow-clean FORCE
.DELETE_ON_ERROR:

# Rewrite the stamp only when the hash of the prerequisites changes
# The new hash goes to a file of the shell's own, since make signoff runs make twice side by side.
# Each stage saves a database under build/BLOCK/ and depends on its stamp alone, so it runs again when the
# content of its inputs changes, never for a date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Run one stage script of the router in a block's build folder, keeping its log, with any settings given
# A stage fails when its script stops, or when a constraint matched nothing.
define route_stage
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)): $(3)"
	@$(4) $(PNR_RUN) $(2) > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
	@! grep -E '$(PNR_FATAL)' $(1)/logs/$(3).log
endef

# Lane synthesis
LANE_SDC := constraints/vlsu_lane.func.sdc constraints/vlsu_lane.common.sdc

lane-synth: $(LANE)/synth/synth.v

$(LANE)/synth.stamp: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(stamp)

$(LANE)/synth/synth.v: $(LANE)/synth.stamp
	@mkdir -p $(LANE)/logs
	@echo "vlsu_lane: synthesis"
	@$(SYNTH_RUN) vlsu_lane constraints/vlsu_lane.func.sdc $(LANE)/synth $(LANE_RTL) > $(LANE)/logs/synth.log 2>&1 || \
	    { tail -20 $(LANE)/logs/synth.log; exit 1; }
	@python3 flow/vt_share.py $@

# Lane floorplan, power grid, placement, clock tree, routing, finish and views
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb
lane-cts: $(LANE)/cts.odb
lane-route: $(LANE)/route.odb
lane-finish: $(LANE)/final.gds
lane-views: $(LANE)/views/vlsu_lane.lef

LANE_COMMON := flow/vlsu_lane/setup.tcl $(FLOW_LIB) $(LANE_SDC)
$(LANE)/floorplan.stamp: flow/vlsu_lane/floorplan.tcl $(LANE_COMMON) $(LANE)/synth/synth.v FORCE
	$(stamp)
$(LANE)/pdn.stamp: flow/vlsu_lane/pdn.tcl $(LANE_COMMON) $(LANE)/floorplan.odb FORCE
	$(stamp)
$(LANE)/place.stamp: flow/vlsu_lane/place.tcl $(LANE_COMMON) $(LANE)/pdn.odb FORCE
	$(stamp)
$(LANE)/cts.stamp: flow/vlsu_lane/cts.tcl $(LANE_COMMON) $(LANE)/place.odb FORCE
	$(stamp)
$(LANE)/route.stamp: flow/vlsu_lane/route.tcl $(LANE_COMMON) $(LANE)/cts.odb FORCE
	$(stamp)
$(LANE)/final.stamp: flow/vlsu_lane/finish.tcl $(LANE_COMMON) $(LANE)/route.odb FORCE
	$(stamp)
$(LANE)/views.stamp: flow/vlsu_lane/views.tcl flow/vlsu_lane/views_corner.tcl $(LANE_COMMON) $(LANE)/final.odb FORCE
	$(stamp)

$(LANE)/%.odb: $(LANE)/%.stamp
	$(call route_stage,$(LANE),flow/vlsu_lane/$*.tcl,$*)
$(LANE)/final.odb: $(LANE)/final.stamp
	$(call route_stage,$(LANE),flow/vlsu_lane/finish.tcl,finish)
$(LANE)/final.def $(LANE)/final.spef: $(LANE)/final.odb ;

# Stream the lane's GDS from its DEF with the kit's cells
# The SRAM models have no layout, so their cells stay empty and are compared at their pins.
$(LANE)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEF) --reference-dir $(abspath $(LANE)) > /dev/null
$(LANE)/final.gds: $(LANE)/final.def $(LANE)/klayout.lyt
	@echo "vlsu_lane: stream"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT_RUN) -rd design_name=vlsu_lane -rd in_def=$(LANE)/final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/logs/stream.log 2>&1 || \
	    { tail -20 $(LANE)/logs/stream.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(LANE)/logs/stream.log

$(LANE)/views/vlsu_lane.lef: $(LANE)/views.stamp
	$(call route_stage,$(LANE),flow/vlsu_lane/views.tcl,views)
	$(call route_stage,$(LANE),flow/vlsu_lane/views_corner.tcl,views_typical,VIEW_CORNER=TT)
	$(call route_stage,$(LANE),flow/vlsu_lane/views_corner.tcl,views_fast,VIEW_CORNER=FF)
$(LANE)/views/vlsu_lane_slow.lib $(LANE)/views/vlsu_lane_typical.lib $(LANE)/views/vlsu_lane_fast.lib: \
    $(LANE)/views/vlsu_lane.lef ;

# Lane sign-off, whole, on the routed lane and its GDS
lane-signoff: $(LANE)/final.gds $(LANE)/views/vlsu_lane.lef
	signoff run $(SIGNOFF_CONFIG)/vlsu_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/vlsu_lane

lane-check: $(LANE)/place.odb
	python3 flow/vt_share.py $(LANE)/place.def
	python3 flow/check_layout.py vlsu_lane $(LANE)/place.def --floorplan $(LANE)/floorplan.def

# Lane equivalence of the placed netlist to the RTL
lane-equiv: $(LANE)/equiv/passed

$(LANE)/equiv/passed: $(LANE)/place.odb
	$(call equiv_run,$(LANE)/equiv,vlsu_lane,$(LANE)/place.v,$(LANE)/synth/stages,clk,$(LANE_RTL))

# Lane constraints and taps before routing
lane-early: $(LANE)/place.odb
	signoff run $(SIGNOFF_CONFIG)/vlsu_lane.toml --early $(LANE)/place.def --out $(EARLY)/vlsu_lane

# Top synthesis, with the lane as a black box
TOP_SDC := constraints/vlsu.func.sdc constraints/vlsu.common.sdc

top-synth: $(TOP)/synth/synth.v

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(stamp)

$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	@echo "vlsu: synthesis"
	@SYNTH_UNIT_NAMES=1 $(SYNTH_RUN) vlsu constraints/vlsu.func.sdc $(TOP)/synth -blackbox vlsu_lane $(TOP_RTL) > $(TOP)/logs/synth.log 2>&1 || \
	    { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@python3 flow/vt_share.py $@

# Top floorplan, power grid, placement, clock tree, routing and finish on the lane's views
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-repair: $(TOP)/eco.odb
top-finish: $(TOP)/final.gds
top-views: $(TOP)/views/vlsu.lef

TOP_COMMON := flow/vlsu/setup.tcl $(FLOW_LIB) flow/lib/clock.tcl $(PNR_SETTINGS) $(TOP_SDC) $(LANE)/views/vlsu_lane.lef \
    $(LANE)/views/vlsu_lane_slow.lib $(LANE)/views/vlsu_lane_typical.lib $(LANE)/views/vlsu_lane_fast.lib
$(TOP)/floorplan.stamp: flow/vlsu/floorplan.tcl $(TOP_COMMON) $(TOP)/synth/synth.v FORCE
	$(stamp)
$(TOP)/pdn.stamp: flow/vlsu/pdn.tcl $(TOP_COMMON) $(TOP)/floorplan.odb FORCE
	$(stamp)
$(TOP)/place.stamp: flow/vlsu/place.tcl $(TOP_COMMON) $(TOP)/pdn.odb FORCE
	$(stamp)
$(TOP)/cts.stamp: flow/vlsu/cts.tcl $(TOP_COMMON) $(TOP)/place.odb FORCE
	$(stamp)
$(TOP)/route.stamp: flow/vlsu/route.tcl $(TOP_COMMON) $(TOP)/cts.odb FORCE
	$(stamp)
$(TOP)/eco.stamp: flow/vlsu/eco.tcl flow/lib/eco.tcl $(TOP_COMMON) $(PNR_ROUTED_REPAIR) $(TOP)/route.odb FORCE
	$(stamp)
$(TOP)/final.stamp: flow/vlsu/finish.tcl $(TOP_COMMON) $(TOP)/eco.odb FORCE
	$(stamp)

$(TOP)/views.stamp: flow/vlsu/views.tcl $(TOP_COMMON) $(TOP)/final.odb FORCE
	$(stamp)

$(TOP)/%.odb: $(TOP)/%.stamp
	$(call route_stage,$(TOP),flow/vlsu/$*.tcl,$*)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(call route_stage,$(TOP),flow/vlsu/finish.tcl,finish)
$(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb ;

# Stream the top's GDS with the kit's cells and the routed lanes
$(TOP)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(LANE)/views/vlsu_lane.lef
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEF) $(abspath $(LANE)/views/vlsu_lane.lef) --reference-dir $(abspath $(TOP)) > /dev/null
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt $(LANE)/final.gds
	@echo "vlsu: stream"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT_RUN) -rd design_name=vlsu -rd in_def=$(TOP)/final.def \
	    -rd in_files="$(KIT_GDS) $(LANE)/final.gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/stream.log 2>&1 || \
	    { tail -20 $(TOP)/logs/stream.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(TOP)/logs/stream.log

# Views of the routed top for the chip: the abstract, and a timing model for each corner in a session of its own
$(TOP)/views/vlsu.lef: $(TOP)/views.stamp
	$(call route_stage,$(TOP),flow/vlsu/views.tcl,views_slow,VIEW_CORNER=SS)
	$(call route_stage,$(TOP),flow/vlsu/views.tcl,views_typical,VIEW_CORNER=TT)
	$(call route_stage,$(TOP),flow/vlsu/views.tcl,views_fast,VIEW_CORNER=FF)
$(TOP)/views/vlsu_slow.lib $(TOP)/views/vlsu_typical.lib $(TOP)/views/vlsu_fast.lib: $(TOP)/views/vlsu.lef ;

# Map the strip's routing demand from the top's first global route, with its worst bins
# The guides are written even when the route stage stops on overflow, so the map needs only that step.
top-congestion: $(PICTURES)/vlsu_congestion.png

$(PICTURES)/vlsu_congestion.png: $(TOP)/reports/route_guides.txt $(TOP)/place.def flow/congestion_map.py
	@mkdir -p $(@D)
	@python3 flow/congestion_map.py $(TOP)/reports/route_guides.txt $(TOP)/place.def --bin 2.28 \
	    --tech-lef $(firstword $(KIT_LEF)) --lef $(LANE)/views/vlsu_lane.lef --png $@ | tee $(TOP)/reports/route_strip.txt

# Top sign-off, whole, after the lane's own
top-signoff: $(TOP)/final.gds
	signoff run $(SIGNOFF_CONFIG)/vlsu.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/vlsu

top-check: $(TOP)/place.odb
	python3 flow/vt_share.py $(TOP)/place.def
	python3 flow/check_layout.py vlsu $(TOP)/place.def --lef $(LANE)/views/vlsu_lane.lef

# Top constraints on the synthesized netlist, with the lanes' timing views
top-early: $(TOP)/synth/synth.v
	signoff run $(SIGNOFF_CONFIG)/vlsu.toml --early $(TOP)/synth/synth.v --out $(EARLY)/vlsu

# Damage copies of the placed lane and see the layout check refuse each
# One copy turns the west load buffer bank to face the edge, the other moves the store buffer off the site
# grid and over the standard cells.
FAULT := build/check-layout-fault
check-layout-fault: $(LANE)/place.odb
	@mkdir -p $(FAULT)
	@sed -E '/^ *- u_load_buffer\.u_bank0\.u_macro /s/\) FN ;/) N ;/' $(LANE)/place.def > $(FAULT)/turned.def
	@sed -E '/^ *- u_store_buffer\.u_macro /s/\( ([0-9]+) ([0-9]+) \)/( \11 \2 )/' $(LANE)/place.def > $(FAULT)/moved.def
	@for damage in turned moved; do \
	    if cmp -s $(LANE)/place.def $(FAULT)/$$damage.def; then echo "check-layout-fault: FAIL the $$damage copy is undamaged"; exit 1; fi; \
	    if python3 flow/check_layout.py vlsu_lane $(FAULT)/$$damage.def > $(FAULT)/$$damage.log 2>&1; then \
	        echo "check-layout-fault: FAIL the layout check passed the $$damage copy"; exit 1; fi; \
	    grep -h "FAIL" $(FAULT)/$$damage.log | head -3; \
	    echo "check-layout-fault: the layout check refused the $$damage copy"; \
	done

# Continuous integration: the lane through placement with its checks, and the top's constraints on its
# synthesized netlist with the lane's views
flow-ci:
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lane-place lane-check lane-equiv check-layout-fault lane-early lane-views top-synth top-early && \
	echo "flow-ci: PASS in $$(( $$(date +%s) - start )) s" || { echo "flow-ci: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; }

# Pictures of the routed levels, drawn at 0.2 um a pixel and averaged down to under 200 kB
pictures: $(PICTURES)/vlsu_lane.png $(PICTURES)/vlsu.png
eco-pictures: $(PICTURES)/vlsu_lane_eco.png $(PICTURES)/vlsu_eco.png

PICTURE_FACTOR_vlsu_lane := 1
PICTURE_FACTOR_vlsu := 4
PICTURE_FACTOR_vlsu_lane_eco := 1
PICTURE_FACTOR_vlsu_eco := 4
$(PICTURES)/%.png: build/%/final.odb flow/picture.tcl flow/shrink_png.py
	@mkdir -p $(@D)
	@BLOCK=$* $(PICTURE_RUN) flow/picture.tcl > build/$*/logs/picture.log 2>&1 || { tail -20 build/$*/logs/picture.log; exit 1; }
	@python3 flow/shrink_png.py $@ --factor $(PICTURE_FACTOR_$*)
	@ls -l $@

flow-clean:
	rm -rf $(LANE) $(TOP)
