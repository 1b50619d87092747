# Kit update ECO

KIT_UPDATE := build/kit-update
KIT_COPY := $(KIT_UPDATE)/asap7
LANE_ECO := build/vlsu_lane_eco
ECO_FAULT := build/eco-fault

# The frozen lane is read by its full path, so that make takes it as given and never rebuilds it from here
LANE_FROZEN := $(abspath $(LANE))

.PHONY: kit-update kit-update-fault lane-eco lane-eco-views banned-check banned-check-fault frozen-check frozen-check-fault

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

$(LANE_ECO)/swap.odb: flow/vlsu_lane/kit_swap.tcl eco/kit.tcl $(KIT_COPY)/dont_use.txt $(LANE_FROZEN)/final.odb \
    $(LANE_FROZEN)/final.spef
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_swap.tcl,kit_swap,$(ECO_RUN))
	@grep -h "^eco:" $(LANE_ECO)/logs/kit_swap.log

$(LANE_ECO)/final.odb: flow/vlsu_lane/kit_eco.tcl eco/kit.tcl flow/lib/eco.tcl $(LANE_ECO)/swap.odb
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

$(LANE_ECO)/views/vlsu_lane.lef: flow/vlsu_lane/kit_eco_views.tcl $(LANE_ECO)/final.odb
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco_views.tcl,views_slow,$(ECO_RUN) VIEW_CORNER=SS)
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco_views.tcl,views_typical,$(ECO_RUN) VIEW_CORNER=TT)
	$(call route_stage,$(LANE_ECO),flow/vlsu_lane/kit_eco_views.tcl,views_fast,$(ECO_RUN) VIEW_CORNER=FF)

# Acceptance: no banned cell in the ECO netlist
banned-check: $(LANE_ECO)/final.v
	python3 flow/check_banned.py $(LANE_ECO)/final.v

# Count the banned cells of the frozen lane, then plant an SLVT XOR2xp5 and an OA333 and see the check refuse them
banned-check-fault:
	@mkdir -p $(ECO_FAULT)
	@python3 flow/check_banned.py $(LANE_FROZEN)/final.v | tail -1 | sed 's/^/frozen lane: /'
	@sed -e '0,/XOR2x2_ASAP7_75t_SL /s//XOR2xp5_ASAP7_75t_SL /' -e '0,/OA33x2_ASAP7_75t_R /s//OA333x1_ASAP7_75t_R /' \
	    $(LANE_FROZEN)/final.v > $(ECO_FAULT)/planted.v
	@if python3 flow/check_banned.py $(ECO_FAULT)/planted.v > $(ECO_FAULT)/planted.log; then \
	    echo "banned-check-fault: FAIL the check passed a netlist with planted banned cells"; exit 1; fi
	@grep -h "x \|FAIL" $(ECO_FAULT)/planted.log
	@echo "banned-check-fault: the check refused the netlist with planted banned cells"

# Acceptance: outline, rows, pins and SRAM placements of the ECO lane as frozen
frozen-check: $(LANE_ECO)/final.def
	python3 flow/check_frozen.py vlsu_lane $(LANE_FROZEN)/final.def $(LANE_ECO)/final.def

# Move the store buffer's SRAM in a copy of the frozen lane and see the check refuse it
frozen-check-fault:
	@mkdir -p $(ECO_FAULT)
	@sed -E '/^ *- u_store_buffer\.u_macro /s/\( ([0-9]+) ([0-9]+) \)/( \11 \2 )/' $(LANE_FROZEN)/final.def > $(ECO_FAULT)/moved.def
	@if cmp -s $(LANE_FROZEN)/final.def $(ECO_FAULT)/moved.def; then echo "frozen-check-fault: FAIL the copy is undamaged"; exit 1; fi
	@if python3 flow/check_frozen.py vlsu_lane $(LANE_FROZEN)/final.def $(ECO_FAULT)/moved.def > $(ECO_FAULT)/moved.log; then \
	    echo "frozen-check-fault: FAIL the check passed a moved SRAM"; exit 1; fi
	@grep -h "macro\|FAIL" $(ECO_FAULT)/moved.log
	@echo "frozen-check-fault: the check refused the lane with a moved SRAM"
