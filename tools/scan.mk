# Scan shift simulation of the routed lane netlist in Poppy

SCAN_BUILD := build/scan
SCAN_LANE_NETLIST ?= build/vlsu_lane/final.v
SCAN_LANE_LOG ?= build/vlsu_lane/logs/place.log
SCAN_MEMORIES := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram7_64x28.sv

.PHONY: scan-lane scan-lane-fault

$(SCAN_BUILD)/cells.v: flow/cell_models.py $(SCAN_LANE_NETLIST)
	@mkdir -p $(@D)
	@python3 flow/cell_models.py $@ --netlist $(SCAN_LANE_NETLIST)

# Each chain's length comes from the stitching log of the placement
scan-lane: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/lane
	@test -s $(SCAN_LANE_NETLIST) || { echo "scan-lane: FAIL no netlist $(SCAN_LANE_NETLIST)"; exit 1; }
	@sed -n 's/^scan: chain scan_in\[\([0-9]*\)\] -> scan_out\[[0-9]*\] holds \([0-9]*\) flops$$/+length\1=\2/p' $(SCAN_LANE_LOG) > $(SCAN_BUILD)/lane/lengths.txt
	@test $$(wc -l < $(SCAN_BUILD)/lane/lengths.txt) -eq 6 || { echo "scan-lane: FAIL six chain lengths expected in $(SCAN_LANE_LOG)"; exit 1; }
	@timeout 600 $(SIM) sim -nospecify +incdir+tb/scan $(SCAN_BUILD)/cells.v $(SCAN_MEMORIES) $(SCAN_LANE_NETLIST) \
	    tb/scan/vlsu_lane_scan_tb.sv --top vlsu_lane_scan_tb --seed 1 --threads 1 $$(cat $(SCAN_BUILD)/lane/lengths.txt) \
	    > $(SCAN_BUILD)/lane/run.log 2>&1; status=$$?; \
	    grep -E '^(scan|ERROR)' $(SCAN_BUILD)/lane/run.log | head -16; \
	    last=$$(grep -v -e '^[[:space:]]*$$' -e '^poppy: warning' $(SCAN_BUILD)/lane/run.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "scan-lane: PASS"; \
	    else echo "scan-lane: FAIL (exit $$status), see $(SCAN_BUILD)/lane/run.log"; exit 1; fi

# Cut one chain in a copy of the netlist and see the shift fail
scan-lane-fault: $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/fault
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_LANE_NETLIST) > $(SCAN_BUILD)/fault/final.v
	@! cmp -s $(SCAN_LANE_NETLIST) $(SCAN_BUILD)/fault/final.v || { echo "scan-lane-fault: FAIL the copy is undamaged"; exit 1; }
	@if $(MAKE) --no-print-directory scan-lane SCAN_LANE_NETLIST=$(SCAN_BUILD)/fault/final.v SCAN_BUILD=$(SCAN_BUILD)/fault/run > $(SCAN_BUILD)/fault/make.log 2>&1; then \
	    echo "scan-lane-fault: FAIL the shift passed a cut chain"; exit 1; fi
	@grep -m 2 '^ERROR' $(SCAN_BUILD)/fault/run/lane/run.log
	@echo "scan-lane-fault: the shift refused a cut chain"
