# Tools of the implementation flow

# Synthesis
SYNTH := gatesyn
export SYNTH_THREADS := 8
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Placement and routing; the flow's scripts keep to OpenROAD's commands
PNR := laypnr
PNR_RUN = $(PNR) -exit

# Repair settings of the router's own, which the top's stages source, and its repair of a routed level
export PNR_SETTINGS := tools/pnr_settings.tcl
export PNR_ROUTED_REPAIR := tools/routed_repair.tcl

# Pictures come from OpenROAD, since the router draws none
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Messages that fail a layout stage: a constraint that matches nothing, or one left empty by it
PNR_FATAL := STA-[0-9]+\] .*( not found| does nothing)

# Prove a netlist equal to the RTL: folder, top, netlist, synthesis stages, clocks, RTL, reference options
# The scan outputs are taken off both sides and scan_en is held low. The checker refuses paths through a link
# and inputs in its own folder, so it runs in the real folder with its inputs one folder below.
comma := ,
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "$(2): equivalence of $(3) to the RTL"
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(KIT_LIBERTY)) --remove-port scan_out $(7) \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(6) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/strip_ports.py $(3) $(1)/in/netlist.v --top $(2) --port scan_out
	@cp -r $(4) $(1)/in/stages
	@sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(KIT_LIBERTY)))|" \
	    -e "s|@CLOCKS@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(5)))|" tools/equiv.yaml > $(1)/job.yaml
	@$(if $(word 2,$(5)),echo "control_rule: off" >> $(1)/job.yaml)
	@cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log | sed 's/.*\[eqcheck\] //'; \
	    if [ $$status -ne 0 ]; then tail -20 run.log; echo "$(2): equivalence check ended with $$status"; exit 1; fi
	@touch $(1)/passed
endef
