# Physical flow of the lane partition and the top

ifndef PNR
include tools/tools.mk
endif

export FLOW_THREADS := 8

LANE := build/vlsu_lane
TOP := build/vlsu

LANE_RTL := rtl/vlsu_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/mem/*.sv rtl/lane/*.sv))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
FLOW_LIB := flow/lib/kit.tcl flow/lib/pins.tcl flow/lib/scan.tcl

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-views lane-check
.PHONY: top-synth top-floorplan top-pdn top-place top-check flow-clean FORCE
.DELETE_ON_ERROR:

# Rewrite the stamp only when the hash of the prerequisites changes
# Each stage saves a database under build/BLOCK/ and depends on its stamp alone, so it runs again when the
# content of its inputs changes, never for a date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage script of the router in a block's build folder, keeping its log
# A stage fails when its script stops, or when a constraint matched nothing.
define route_stage
	@mkdir -p $(1)/logs
	@echo "$(notdir $(1)): $(3)"
	@$(PNR_RUN) $(2) > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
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

# Lane floorplan, power grid, placement and views
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-place: $(LANE)/place.odb
lane-views: $(LANE)/views/vlsu_lane.lef

LANE_COMMON := flow/vlsu_lane/setup.tcl $(FLOW_LIB) $(LANE_SDC)
$(LANE)/floorplan.stamp: flow/vlsu_lane/floorplan.tcl $(LANE_COMMON) $(LANE)/synth/synth.v FORCE
	$(stamp)
$(LANE)/pdn.stamp: flow/vlsu_lane/pdn.tcl $(LANE_COMMON) $(LANE)/floorplan.odb FORCE
	$(stamp)
$(LANE)/place.stamp: flow/vlsu_lane/place.tcl $(LANE_COMMON) $(LANE)/pdn.odb FORCE
	$(stamp)
$(LANE)/views.stamp: flow/vlsu_lane/views.tcl $(LANE_COMMON) $(LANE)/place.odb FORCE
	$(stamp)

$(LANE)/%.odb: $(LANE)/%.stamp
	$(call route_stage,$(LANE),flow/vlsu_lane/$*.tcl,$*)
$(LANE)/views/vlsu_lane.lef: $(LANE)/views.stamp
	$(call route_stage,$(LANE),flow/vlsu_lane/views.tcl,views)

lane-check: $(LANE)/place.odb
	python3 flow/vt_share.py $(LANE)/place.def
	python3 flow/check_layout.py vlsu_lane $(LANE)/place.def --floorplan $(LANE)/floorplan.def

# Top synthesis, with the lane as a black box
TOP_SDC := constraints/vlsu.func.sdc constraints/vlsu.common.sdc

top-synth: $(TOP)/synth/synth.v

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(stamp)

$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/logs
	@echo "vlsu: synthesis"
	@$(SYNTH_RUN) vlsu constraints/vlsu.func.sdc $(TOP)/synth -blackbox vlsu_lane $(TOP_RTL) > $(TOP)/logs/synth.log 2>&1 || \
	    { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@python3 flow/vt_share.py $@

# Top floorplan, power grid and placement on the lane's views
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb

TOP_COMMON := flow/vlsu/setup.tcl $(FLOW_LIB) $(TOP_SDC) $(LANE)/views/vlsu_lane.lef
$(TOP)/floorplan.stamp: flow/vlsu/floorplan.tcl $(TOP_COMMON) $(TOP)/synth/synth.v FORCE
	$(stamp)
$(TOP)/pdn.stamp: flow/vlsu/pdn.tcl $(TOP_COMMON) $(TOP)/floorplan.odb FORCE
	$(stamp)
$(TOP)/place.stamp: flow/vlsu/place.tcl $(TOP_COMMON) $(TOP)/pdn.odb FORCE
	$(stamp)

$(TOP)/%.odb: $(TOP)/%.stamp
	$(call route_stage,$(TOP),flow/vlsu/$*.tcl,$*)

top-check: $(TOP)/place.odb
	python3 flow/vt_share.py $(TOP)/place.def
	python3 flow/check_layout.py vlsu $(TOP)/place.def --lef $(LANE)/views/vlsu_lane.lef

flow-clean:
	rm -rf $(LANE) $(TOP)
