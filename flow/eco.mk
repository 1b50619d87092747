# Kit update ECO

KIT_UPDATE := build/kit-update
KIT_COPY := $(KIT_UPDATE)/asap7
LANE_ECO := build/vlsu_lane_eco
ECO_FAULT := build/eco-fault

# The frozen lane is read by its full path, so that make takes it as given and never rebuilds it from here
LANE_FROZEN := $(abspath $(LANE))

.PHONY: kit-update kit-update-fault lane-eco lane-eco-views banned-check banned-check-fault frozen-check frozen-check-fault
.PHONY: top-eco top-eco-views

# Updated copy of the kit
kit-update: $(KIT_COPY)/dont_use.txt

$(KIT_COPY)/dont_use.txt: flow/kit_update.py
	@mkdir -p $(KIT_UPDATE)
	@python3 flow/kit_update.py --kit $(KIT) --out $(KIT_COPY) | tee $(KIT_UPDATE)/run.log; exit $${PIPESTATUS[0]}

# Damage two copies of the kit and see the update refuse each
# One copy lacks the SLVT XNOR2xp5 at SS, the other has no capacitance for M3 in its layer RC.
kit-update-fault:
	@rm -rf $(ECO_FAULT)/kit-cell $(ECO_FAULT)/kit-layer
	@for damage in cell layer; do \
	    mkdir -p $(ECO_FAULT)/kit-$$damage/lib/NLDM; \
	    ln -s $(KIT)/lib/NLDM/* $(ECO_FAULT)/kit-$$damage/lib/NLDM/; \
	    ln -s $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(ECO_FAULT)/kit-$$damage/; \
	done
	@simple=$$(ls $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_* | head -1); \
	    rm $(ECO_FAULT)/kit-cell/lib/NLDM/$$(basename $$simple); \
	    zcat $$simple | sed 's/cell (XNOR2xp5_ASAP7_75t_SL)/cell (XNOR2xp5_ASAP7_75t_SX)/' | gzip -1 > $(ECO_FAULT)/kit-cell/lib/NLDM/$$(basename $$simple)
	@rm $(ECO_FAULT)/kit-layer/setRC.tcl
	@grep -v -- '-layer M3 ' $(KIT)/setRC.tcl > $(ECO_FAULT)/kit-layer/setRC.tcl
	@for damage in cell layer; do \
	    if python3 flow/kit_update.py --kit $(ECO_FAULT)/kit-$$damage --out $(ECO_FAULT)/out-$$damage > $(ECO_FAULT)/kit-$$damage.log 2>&1; then \
	        echo "kit-update-fault: FAIL the update passed the kit without its $$damage"; exit 1; fi; \
	    grep -h "FAIL" $(ECO_FAULT)/kit-$$damage.log; \
	    echo "kit-update-fault: the update refused the kit without its $$damage"; \
	done

# Lane ECO on the frozen routed lane: banned cells swapped on the frozen kit, then repair, routing and fill
# on the updated kit, in a session each
lane-eco: $(LANE_ECO)/final.gds lane-eco-views

ECO_RUN = FROZEN_BUILD=$(LANE_FROZEN) ECO_BUILD=$(LANE_ECO) KIT_COPY=$(KIT_COPY)

$(LANE_ECO)/swap.stamp: flow/vlsu_lane/kit_swap.tcl eco/kit.tcl $(KIT_COPY)/dont_use.txt $(LANE_FROZEN)/final.odb \
    $(LANE_FROZEN)/final.spef FORCE
	$(stamp)
$(LANE_ECO)/swap.odb: $(LANE_ECO)/swap.stamp
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_swap.tcl,kit_swap,$(ECO_RUN))
	@grep -h "^eco:" $(LANE_ECO)/logs/kit_swap.log

$(LANE_ECO)/final.stamp: flow/vlsu_lane/kit_eco.tcl eco/kit.tcl flow/lib/eco.tcl $(LANE_ECO)/swap.odb FORCE
	$(stamp)
$(LANE_ECO)/final.odb: $(LANE_ECO)/final.stamp
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco.tcl,kit_eco,$(ECO_RUN))
	@grep -h "^eco:" $(LANE_ECO)/logs/kit_eco.log
$(LANE_ECO)/final.def $(LANE_ECO)/final.v $(LANE_ECO)/final.spef: $(LANE_ECO)/final.odb ;

# Stream the ECO lane's GDS as the frozen flow does
$(LANE_ECO)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEF) --reference-dir $(abspath $(LANE_ECO)) > /dev/null
$(LANE_ECO)/final.gds: $(LANE_ECO)/final.def $(LANE_ECO)/klayout.lyt
	@echo "vlsu_lane_eco: stream"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT_RUN) -rd design_name=vlsu_lane -rd in_def=$(LANE_ECO)/final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(LANE_ECO)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LANE_ECO)/logs/stream.log 2>&1 || \
	    { tail -20 $(LANE_ECO)/logs/stream.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(LANE_ECO)/logs/stream.log

# Abstract and timing views of the ECO lane, a session a corner
lane-eco-views: $(LANE_ECO)/views/vlsu_lane.lef

$(LANE_ECO)/views.stamp: flow/vlsu_lane/kit_eco_views.tcl $(LANE_ECO)/final.odb FORCE
	$(stamp)
$(LANE_ECO)/views/vlsu_lane.lef: $(LANE_ECO)/views.stamp
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco_views.tcl,views_slow,$(ECO_RUN) VIEW_CORNER=SS)
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco_views.tcl,views_typical,$(ECO_RUN) VIEW_CORNER=TT)
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco_views.tcl,views_fast,$(ECO_RUN) VIEW_CORNER=FF)

# Top ECO on the frozen routed top: banned cells swapped on the frozen kit and lane views, then repair,
# routing and fill on the updated kit and the ECO lane's views, in a session each
TOP_ECO := build/vlsu_eco
TOP_FROZEN := $(abspath $(TOP))

top-eco: $(TOP_ECO)/final.gds top-eco-views

TOP_ECO_RUN = FROZEN_BUILD=$(TOP_FROZEN) ECO_BUILD=$(TOP_ECO) KIT_COPY=$(KIT_COPY) \
    LANE_FROZEN_VIEWS=$(LANE_FROZEN)/views LANE_ECO_VIEWS=$(LANE_ECO)/views

$(TOP_ECO)/swap.stamp: flow/vlsu/kit_swap.tcl eco/kit.tcl $(KIT_COPY)/dont_use.txt $(TOP_FROZEN)/final.odb \
    $(TOP_FROZEN)/final.spef $(LANE_FROZEN)/views/vlsu_lane_slow.lib FORCE
	$(stamp)
$(TOP_ECO)/swap.odb: $(TOP_ECO)/swap.stamp
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_swap.tcl,kit_swap,$(TOP_ECO_RUN))
	@grep -h "^eco:" $(TOP_ECO)/logs/kit_swap.log

# The top keeps the frozen lane's abstract in its database, so the ECO lane's must have its outline and pins
LEF_OUTLINE_PINS := /^ *SIZE /; /^ *PIN /{ pins = 1 } /^ *OBS/ || /^END vlsu_lane/{ pins = 0 } pins
$(TOP_ECO)/final.stamp: flow/vlsu/kit_eco.tcl eco/kit.tcl \
    flow/lib/eco.tcl $(PNR_SETTINGS) $(PNR_ROUTED_REPAIR) $(TOP_ECO)/swap.odb $(LANE_ECO)/views/vlsu_lane.lef FORCE
	$(stamp)
$(TOP_ECO)/final.odb: $(TOP_ECO)/final.stamp
	@awk '$(LEF_OUTLINE_PINS)' $(LANE_FROZEN)/views/vlsu_lane.lef > $(TOP_ECO)/lane_frozen.pins
	@awk '$(LEF_OUTLINE_PINS)' $(LANE_ECO)/views/vlsu_lane.lef > $(TOP_ECO)/lane_eco.pins
	@cmp -s $(TOP_ECO)/lane_frozen.pins $(TOP_ECO)/lane_eco.pins || \
	    { echo "vlsu_eco: FAIL the ECO lane's abstract differs from the frozen one in outline or pins"; exit 1; }
	@echo "vlsu_eco: the ECO lane's abstract has the frozen outline and $$(grep -c '^ *PIN ' $(TOP_ECO)/lane_eco.pins) pins"
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_eco.tcl,kit_eco,$(TOP_ECO_RUN))
	@grep -h "^eco:\|^global route:" $(TOP_ECO)/logs/kit_eco.log
$(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef: $(TOP_ECO)/final.odb ;

# Stream the ECO top's GDS with the ECO lane's, as the frozen flow does
$(TOP_ECO)/klayout.lyt: $(KIT)/KLayout/asap7.lyt $(LANE_ECO)/views/vlsu_lane.lef
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEF) $(abspath $(LANE_ECO)/views/vlsu_lane.lef) --reference-dir $(abspath $(TOP_ECO)) > /dev/null
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TOP_ECO)/klayout.lyt $(LANE_ECO)/final.gds
	@echo "vlsu_eco: stream"
	@GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT_RUN) -rd design_name=vlsu -rd in_def=$(TOP_ECO)/final.def \
	    -rd in_files="$(KIT_GDS) $(LANE_ECO)/final.gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_ECO)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO)/logs/stream.log 2>&1 || \
	    { tail -20 $(TOP_ECO)/logs/stream.log; exit 1; }
	@! grep -E '^\[ERROR\]' $(TOP_ECO)/logs/stream.log

# Abstract and timing views of the ECO top for the chip, a session a corner
top-eco-views: $(TOP_ECO)/views/vlsu.lef

$(TOP_ECO)/views.stamp: flow/vlsu/kit_eco_views.tcl $(TOP_ECO)/final.odb FORCE
	$(stamp)
$(TOP_ECO)/views/vlsu.lef: $(TOP_ECO)/views.stamp
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_eco_views.tcl,views_slow,$(TOP_ECO_RUN) VIEW_CORNER=SS)
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_eco_views.tcl,views_typical,$(TOP_ECO_RUN) VIEW_CORNER=TT)
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_eco_views.tcl,views_fast,$(TOP_ECO_RUN) VIEW_CORNER=FF)
$(TOP_ECO)/views/vlsu_slow.lib $(TOP_ECO)/views/vlsu_typical.lib $(TOP_ECO)/views/vlsu_fast.lib: $(TOP_ECO)/views/vlsu.lef ;

# Constraints of each mode, written out on the routed ECO top
top-eco-views: $(TOP_ECO)/views/vlsu.func.sdc

$(TOP_ECO)/sdc.stamp: flow/vlsu/kit_eco_sdc.tcl $(TOP_SDC) constraints/vlsu.shift.sdc $(TOP_ECO)/final.odb FORCE
	$(stamp)
$(TOP_ECO)/views/vlsu.func.sdc: $(TOP_ECO)/sdc.stamp
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_eco_sdc.tcl,sdc_func,$(TOP_ECO_RUN) SDC_MODE=func)
	$(call route_stage,$(TOP_ECO),flow/vlsu/kit_eco_sdc.tcl,sdc_shift,$(TOP_ECO_RUN) SDC_MODE=shift)
$(TOP_ECO)/views/vlsu.shift.sdc: $(TOP_ECO)/views/vlsu.func.sdc ;

# Acceptance: no banned cell in either ECO netlist
banned-check: $(LANE_ECO)/final.v $(TOP_ECO)/final.v
	python3 flow/check_banned.py $(LANE_ECO)/final.v
	python3 flow/check_banned.py $(TOP_ECO)/final.v

# Count the banned cells of both frozen levels, then plant an SLVT XOR2xp5 and an OA333 in the lane and see
# the check refuse them
banned-check-fault:
	@mkdir -p $(ECO_FAULT)
	@python3 flow/check_banned.py $(LANE_FROZEN)/final.v | tail -1 | sed 's/^/frozen lane: /'
	@python3 flow/check_banned.py $(TOP_FROZEN)/final.v | tail -1 | sed 's/^/frozen top: /'
	@sed -e '0,/XOR2x2_ASAP7_75t_SL /s//XOR2xp5_ASAP7_75t_SL /' -e '0,/OA33x2_ASAP7_75t_R /s//OA333x1_ASAP7_75t_R /' \
	    $(LANE_FROZEN)/final.v > $(ECO_FAULT)/planted.v
	@if python3 flow/check_banned.py $(ECO_FAULT)/planted.v > $(ECO_FAULT)/planted.log; then \
	    echo "banned-check-fault: FAIL the check passed a netlist with planted banned cells"; exit 1; fi
	@grep -h "x \|FAIL" $(ECO_FAULT)/planted.log
	@echo "banned-check-fault: the check refused the netlist with planted banned cells"

# Acceptance: outline, rows, pins and macro placements of both ECO levels as frozen
frozen-check: $(LANE_ECO)/final.def $(TOP_ECO)/final.def
	python3 flow/check_frozen.py vlsu_lane $(LANE_FROZEN)/final.def $(LANE_ECO)/final.def
	python3 flow/check_frozen.py vlsu $(TOP_FROZEN)/final.def $(TOP_ECO)/final.def

# Move the store buffer's SRAM in a copy of the frozen lane, and lane 3 in a copy of the frozen top, and see
# the check refuse each: level, frozen DEF, damaged copy
define refuse_moved
	@if cmp -s $(2) $(3); then echo "frozen-check-fault: FAIL the $(1) copy is undamaged"; exit 1; fi
	@if python3 flow/check_frozen.py $(1) $(2) $(3) > $(3).log; then \
	    echo "frozen-check-fault: FAIL the check passed a moved macro in the $(1)"; exit 1; fi
	@grep -h "macro\|FAIL" $(3).log
	@echo "frozen-check-fault: the check refused the $(1) with a moved macro"
endef

frozen-check-fault:
	@mkdir -p $(ECO_FAULT)
	@sed -E '/^ *- u_store_buffer\.u_macro /s/\( ([0-9]+) ([0-9]+) \)/( \11 \2 )/' $(LANE_FROZEN)/final.def > $(ECO_FAULT)/moved.def
	$(call refuse_moved,vlsu_lane,$(LANE_FROZEN)/final.def,$(ECO_FAULT)/moved.def)
	@sed -E '/^ *- u_lane3 vlsu_lane /s/\( ([0-9]+) ([0-9]+) \)/( \1 \21 )/' $(TOP_FROZEN)/final.def > $(ECO_FAULT)/moved_top.def
	$(call refuse_moved,vlsu,$(TOP_FROZEN)/final.def,$(ECO_FAULT)/moved_top.def)

# Whole sign-off runs of both ECO levels, the lane's first, since the top's levels check reads its verdict
.PHONY: lane-eco-signoff top-eco-signoff
lane-eco-signoff: lane-eco
	signoff run $(SIGNOFF_CONFIG)/vlsu_lane_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/vlsu_lane_eco

top-eco-signoff: top-eco
	signoff run $(SIGNOFF_CONFIG)/vlsu_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/vlsu_eco

# Own checks on the ECO design, by the frozen design's targets with the ECO's files
# The ECO restitches no chain, so the chain lengths come from the frozen levels' placement logs. Flat timing
# reads the updated kit's Liberty and the ECO sign-off runs' netlists and extractions.
ECO_SIGNOFF_TOP := build/signoff/vlsu_eco
ECO_SIGNOFF_LANE := build/signoff/vlsu_lane_eco
ECO_LIBERTY_SS := $(subst $(KIT_NLDM),$(KIT_COPY)/lib/NLDM,$(KIT_LIBERTY))
ECO_LIBERTY_FF := $(subst _SS_,_FF_,$(ECO_LIBERTY_SS))
ECO_SCAN_TOP := SCAN_TOP_NETLIST=$(TOP_ECO)/final.v SCAN_TOP_LOG=$(TOP)/logs/place.log \
    SCAN_TOP_LANE_NETLIST=$(LANE_ECO)/final.v SCAN_TOP_LANE_LOG=$(LANE)/logs/place.log SCAN_TOP_BUILD=build/scan-top-eco
ECO_FLAT := FLAT_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) FLAT_SIGNOFF_LANE=$(ECO_SIGNOFF_LANE) FLAT_BUILD=build/flat-eco \
    FLAT_RESULT=build/flat-eco/flat-timing.csv FLAT_TARGET=eco-flat-timing \
    FLAT_LIBERTY_SS="$(ECO_LIBERTY_SS)" FLAT_LIBERTY_FF="$(ECO_LIBERTY_FF)"

.PHONY: eco-scan-lane eco-scan-top eco-scan-top-fault eco-xcheck eco-flat-timing eco-flat-timing-fault eco-vt-share eco-size-check
eco-scan-lane:
	@$(MAKE) --no-print-directory scan-lane SCAN_LANE_NETLIST=$(LANE_ECO)/final.v SCAN_BUILD=build/scan-eco

eco-scan-top:
	@$(MAKE) --no-print-directory scan-top $(ECO_SCAN_TOP)

eco-scan-top-fault:
	@$(MAKE) --no-print-directory scan-top-fault $(ECO_SCAN_TOP)

eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)

eco-flat-timing-fault:
	@$(MAKE) --no-print-directory flat-timing-fault $(ECO_FLAT)

eco-vt-share:
	python3 flow/vt_share.py $(LANE_ECO)/final.def
	python3 flow/vt_share.py $(TOP_ECO)/final.def

eco-size-check:
	python3 flow/size_breakdown.py --lane-def $(LANE_ECO)/final.def --lane-report $(ECO_SIGNOFF_LANE)/report.json \
	    --top-def $(TOP_ECO)/final.def --top-report $(ECO_SIGNOFF_TOP)/report.json
	python3 flow/size_check.py --lane $(ECO_SIGNOFF_LANE)/report.json --top $(ECO_SIGNOFF_TOP)/report.json

# Four-state reset check on the ECO netlists of both levels, with the kit's cell models
# The testbench's own clock gate model is read too, so the kit's model of that cell is left out.
ECO_XCHECK := build/xcheck-eco
eco-xcheck:
	@mkdir -p $(ECO_XCHECK)
	@for netlist in $(LANE_ECO)/final.v $(TOP_ECO)/final.v; do \
	    test -s $$netlist || { echo "eco-xcheck: FAIL no $$netlist"; exit 1; }; \
	done
	@python3 flow/cell_models.py $(ECO_XCHECK)/all_cells.v --netlist $(LANE_ECO)/final.v $(TOP_ECO)/final.v
	@awk '/^module ICGx1_ASAP7_75t_R /{ skip = 1 } !skip; /^endmodule/{ skip = 0 }' $(ECO_XCHECK)/all_cells.v > $(ECO_XCHECK)/cells.v
	@echo '{"files": ["rtl/vlsu_pkg.sv", "$(ECO_XCHECK)/cells.v", "$(LANE_ECO)/final.v", "$(TOP_ECO)/final.v"]}' > $(ECO_XCHECK)/design.json
	@$(MAKE) --no-print-directory xcheck SIM_DESIGN=$(ECO_XCHECK)/design.json XCHECK_BUILD=$(ECO_XCHECK)/run SIM_TIMEOUT_S=1200

# Hand-off of the frozen and ECO designs, a folder each, with one manifest of sizes, hashes and the runs
# that made each file
# Each level is brought up to date through its stamps. The ECO reads the frozen databases by their full
# paths, which make does not tie to their rules, so .WAIT holds the ECO back until the frozen levels are done.
# The whole sign-off runs are read as they stand and never started from here, so the hand-off fails until all
# four have a report.
HANDOFF := build/handoff
HANDOFF_FAULT := build/handoff-fault
FROZEN_SIGNOFF_TOP := build/signoff/vlsu
FROZEN_SIGNOFF_LANE := build/signoff/vlsu_lane

.PHONY: handoff handoff-fault
handoff: lane-finish lane-views top-finish top-views .WAIT lane-eco top-eco
	python3 flow/handoff.py --out $(HANDOFF) --lane-frozen $(LANE) --top-frozen $(TOP) \
	    --lane-eco $(LANE_ECO) --top-eco $(TOP_ECO) \
	    --lane-frozen-signoff $(FROZEN_SIGNOFF_LANE) --top-frozen-signoff $(FROZEN_SIGNOFF_TOP) \
	    --lane-eco-signoff $(ECO_SIGNOFF_LANE) --top-eco-signoff $(ECO_SIGNOFF_TOP) --signoff-config $(SIGNOFF_CONFIG)

# Check the hand-off, then damage three linked copies of it and see the manifest check refuse each
# One copy lacks the ECO top's abstract, one lacks the frozen lane's GDS and its manifest row, and in one
# the frozen top's sign-off report has its first character changed.
handoff-fault:
	@test -s $(HANDOFF)/manifest.tsv || { echo "handoff-fault: FAIL no $(HANDOFF)/manifest.tsv"; exit 1; }
	@python3 flow/handoff.py --verify $(HANDOFF)/manifest.tsv > $(HANDOFF_FAULT).log || \
	    { cat $(HANDOFF_FAULT).log; echo "handoff-fault: FAIL the hand-off itself does not pass"; exit 1; }
	@echo "handoff-fault: the undamaged hand-off passes"
	@rm -rf $(HANDOFF_FAULT)
	@for damage in missing unlisted changed; do \
	    mkdir -p $(HANDOFF_FAULT); \
	    cp -rs $(abspath $(HANDOFF)) $(HANDOFF_FAULT)/$$damage; \
	    rm $(HANDOFF_FAULT)/$$damage/manifest.tsv; \
	    cp $(HANDOFF)/manifest.tsv $(HANDOFF_FAULT)/$$damage/manifest.tsv; \
	done
	@rm $(HANDOFF_FAULT)/missing/eco/vlsu.lef
	@rm $(HANDOFF_FAULT)/unlisted/frozen/vlsu_lane.gds
	@awk -F'\t' '$$1 != "frozen/vlsu_lane.gds"' $(HANDOFF)/manifest.tsv > $(HANDOFF_FAULT)/unlisted/manifest.tsv
	@rm $(HANDOFF_FAULT)/changed/frozen/signoff/vlsu/report.json
	@sed '1s/^{/[/' $(HANDOFF)/frozen/signoff/vlsu/report.json > $(HANDOFF_FAULT)/changed/frozen/signoff/vlsu/report.json
	@if cmp -s $(HANDOFF)/frozen/signoff/vlsu/report.json $(HANDOFF_FAULT)/changed/frozen/signoff/vlsu/report.json; then \
	    echo "handoff-fault: FAIL the changed copy is undamaged"; exit 1; fi
	@for damage in missing unlisted changed; do \
	    if python3 flow/handoff.py --verify $(HANDOFF_FAULT)/$$damage/manifest.tsv > $(HANDOFF_FAULT)/$$damage.log; then \
	        echo "handoff-fault: FAIL the check passed the $$damage copy"; exit 1; fi; \
	    grep -h "FAIL" $(HANDOFF_FAULT)/$$damage.log; \
	    echo "handoff-fault: the check refused the $$damage copy"; \
	done
