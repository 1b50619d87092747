# Scan shift simulation of the routed netlists in Poppy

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

# Scan shift simulation of the top's netlist, with the lane's routed netlist in each lane
SCAN_TOP_BUILD := build/scan-top
SCAN_TOP_NETLIST ?= build/vlsu/final.v
SCAN_TOP_LOG ?= build/vlsu/logs/place.log
SCAN_TOP_LANE_NETLIST ?= build/vlsu_lane/final.v
SCAN_TOP_LANE_LOG ?= build/vlsu_lane/logs/place.log
SCAN_TOP_CHAINS := 70
SCAN_TOP_TIMEOUT_S ?= 600
SCAN_CHAIN_LINE := s/^scan: chain scan_in\[\([0-9]*\)\] -> scan_out\[\1\] holds \([0-9]*\) flops$$/\1 \2/p
SCAN_JOIN_LINE := s/^scan: u_lane[0-9]* brings \([0-9]*\) chains to scan_out\[\([0-9]*\)\] onwards$$/\1 \2/p

.PHONY: scan-top scan-top-fault

# A missing netlist or log fails in the recipe with its name, not as a missing prerequisite
scan-top:
	@mkdir -p $(SCAN_TOP_BUILD)
	@for file in $(SCAN_TOP_NETLIST) $(SCAN_TOP_LOG) $(SCAN_TOP_LANE_NETLIST) $(SCAN_TOP_LANE_LOG); do \
	    test -s $$file || { echo "scan-top: FAIL no $$file"; exit 1; }; \
	done
	@python3 flow/cell_models.py $(SCAN_TOP_BUILD)/cells.v --netlist $(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST)

# Take the top's own chains from its log, and each lane chain's length from the lane's log
# The top only joins a lane's scan_out to its port and passes scan_in straight through, so a lane
# chain holds as many flops at the top as in the lane.
	@sed -n '$(SCAN_CHAIN_LINE)' $(SCAN_TOP_LANE_LOG) > $(SCAN_TOP_BUILD)/lane_lengths.txt
	@sed -n '$(SCAN_JOIN_LINE)' $(SCAN_TOP_LOG) > $(SCAN_TOP_BUILD)/lane_joins.txt
	@{ sed -n '$(SCAN_CHAIN_LINE)' $(SCAN_TOP_LOG); \
	   awk 'NR == FNR { flops[$$1] = $$2; next } \
	        { for (chain = 0; chain < $$1; chain++) print $$2 + chain, (chain in flops) ? flops[chain] : "none" }' \
	       $(SCAN_TOP_BUILD)/lane_lengths.txt $(SCAN_TOP_BUILD)/lane_joins.txt; } \
	    | sort -n > $(SCAN_TOP_BUILD)/lengths.txt
	@! grep -q none $(SCAN_TOP_BUILD)/lengths.txt || { echo "scan-top: FAIL a lane chain has no length in $(SCAN_TOP_LANE_LOG)"; exit 1; }
	@test $$(cut -d' ' -f1 $(SCAN_TOP_BUILD)/lengths.txt | sort -u | wc -l) -eq $(SCAN_TOP_CHAINS) \
	    && test $$(wc -l < $(SCAN_TOP_BUILD)/lengths.txt) -eq $(SCAN_TOP_CHAINS) \
	    || { echo "scan-top: FAIL $(SCAN_TOP_CHAINS) distinct chains expected in $(SCAN_TOP_LOG) and $(SCAN_TOP_LANE_LOG)"; exit 1; }
	@echo "scan-top: $(SCAN_TOP_CHAINS) chains of $$(sort -n -k2 $(SCAN_TOP_BUILD)/lengths.txt | head -1 | cut -d' ' -f2) to $$(sort -n -k2 $(SCAN_TOP_BUILD)/lengths.txt | tail -1 | cut -d' ' -f2) flops"

# Shift, showing progress and any chain with mismatches
	@start=$$(date +%s); \
	timeout $(SCAN_TOP_TIMEOUT_S) $(SIM) sim -nospecify +incdir+tb/scan $(SCAN_TOP_BUILD)/cells.v $(SCAN_MEMORIES) \
	    $(SCAN_TOP_LANE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/vlsu_scan_tb.sv --top vlsu_scan_tb --seed 1 \
	    --threads 4 --build-threads 4 $$(awk '{ printf "+length%s=%s ", $$1, $$2 }' $(SCAN_TOP_BUILD)/lengths.txt) \
	    2>&1 | tee $(SCAN_TOP_BUILD)/run.log | grep --line-buffered -E '^(scan|ERROR)' | grep --line-buffered -v '^scan: chain .*, 0 mismatches$$' | awk 'shown++ < 40'; \
	status=$${PIPESTATUS[0]}; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v -e '^[[:space:]]*$$' -e '^poppy: warning' $(SCAN_TOP_BUILD)/run.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "scan-top: PASS in $$seconds s"; \
	else echo "scan-top: FAIL (exit $$status) after $$seconds s, see $(SCAN_TOP_BUILD)/run.log"; exit 1; fi

# Cut one chain in a copy of the top's netlist and see the shift fail
scan-top-fault:
	@rm -rf $(SCAN_TOP_BUILD)/fault
	@mkdir -p $(SCAN_TOP_BUILD)/fault
	@test -s $(SCAN_TOP_NETLIST) || { echo "scan-top-fault: FAIL no $(SCAN_TOP_NETLIST)"; exit 1; }
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_TOP_NETLIST) > $(SCAN_TOP_BUILD)/fault/final.v
	@! cmp -s $(SCAN_TOP_NETLIST) $(SCAN_TOP_BUILD)/fault/final.v || { echo "scan-top-fault: FAIL the copy is undamaged"; exit 1; }
	@if $(MAKE) --no-print-directory scan-top SCAN_TOP_NETLIST=$(SCAN_TOP_BUILD)/fault/final.v SCAN_TOP_BUILD=$(SCAN_TOP_BUILD)/fault/run \
	    > $(SCAN_TOP_BUILD)/fault/make.log 2>&1; then \
	    echo "scan-top-fault: FAIL the shift passed a cut chain"; exit 1; fi
	@grep -q '^BENCH FAIL' $(SCAN_TOP_BUILD)/fault/run/run.log || { echo "scan-top-fault: FAIL the shift did not run, see $(SCAN_TOP_BUILD)/fault/make.log"; exit 1; }
	@grep -m 2 '^ERROR' $(SCAN_TOP_BUILD)/fault/run/run.log
	@grep '^scan: chain .* [1-9][0-9]* mismatches$$' $(SCAN_TOP_BUILD)/fault/run/run.log
	@echo "scan-top-fault: the shift refused a cut chain"
