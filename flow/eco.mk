# Kit update ECO

KIT_UPDATE := build/kit-update
KIT_COPY := $(KIT_UPDATE)/asap7
ECO_FAULT := build/eco-fault


.PHONY: kit-update kit-update-fault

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

