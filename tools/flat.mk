# Flat timing of the top with its eight lanes in laypnr

FLAT_BUILD ?= build/flat
FLAT_RESULT ?= runs/flat-timing.csv
FLAT_TARGET ?= flat-timing
FLAT_SESSIONS ?= SS:func SS:shift FF:func FF:shift
FLAT_THREADS := 4
FLAT_TIMEOUT_S := 600
FLAT_PATHS := 5

# Netlists and parasitics of the sign-off runs of both levels
# These are the netlists and extractions that the sign-off command times, so the flat figures can be set beside
# its own. CORNER in a SPEF path stands for the session's corner.
FLAT_SIGNOFF_TOP ?= build/signoff/vlsu
FLAT_SIGNOFF_LANE ?= build/signoff/vlsu_lane
FLAT_LANE_NETLIST ?= $(FLAT_SIGNOFF_LANE)/layout/final.v
FLAT_LANE_SPEF ?= $(FLAT_SIGNOFF_LANE)/parasitics/CORNER.spef

# The top of the sign-off run, or with FLAT_PLACED=1 the placed top without parasitics (not a sign-off result)
ifeq ($(FLAT_PLACED),1)
FLAT_TOP_NETLIST ?= build/vlsu/place.v
FLAT_TOP_SPEF ?=
else
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF_TOP)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF_TOP)/parasitics/CORNER.spef
endif

# Sign-off slacks of the top on the lanes' views, set beside the flat ones
FLAT_SIGNOFF_TIMING ?= $(FLAT_SIGNOFF_TOP)/timing

# Kit Liberty of each corner: the flow's slow files and their fast twins
FLAT_LIBERTY_SS = $(KIT_LIBERTY)
FLAT_LIBERTY_FF = $(subst _SS_,_FF_,$(KIT_LIBERTY))

.PHONY: flat-timing flat-timing-fault

# Run one session a corner and mode, one at a time, then judge them all
# Every session runs even when an earlier one failed. A session that stops or times out leaves its summary
# without the closing line, which the report refuses. The old table is removed first, so that a run that
# stops early leaves no figures behind.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_RESULT)
	@missing=0; \
	for session in $(FLAT_SESSIONS); do \
	    corner=$${session%:*}; \
	    for input in $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(subst CORNER,$$corner,$(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF)); do \
	        test -s $$input || { echo "flat-timing: FAIL missing $$input, which the sign-off run of its level writes"; missing=1; }; \
	    done; \
	done; \
	for input in $(FLAT_LIBERTY_SS) $(FLAT_LIBERTY_FF); do \
	    test -s $$input || { echo "flat-timing: FAIL missing $$input"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@$(if $(FLAT_TOP_SPEF),,echo "flat-timing: the top is $(FLAT_TOP_NETLIST) without parasitics, so these figures are no sign-off result")
	@for session in $(FLAT_SESSIONS); do \
	    corner=$${session%:*}; mode=$${session#*:}; folder=$(FLAT_BUILD)/$$corner-$$mode; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    echo "flat-timing: $$corner $$mode ..."; \
	    begin=$$(date +%s); \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$folder FLAT_PATHS=$(FLAT_PATHS) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(subst CORNER,$$corner,$(FLAT_TOP_SPEF))" \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(subst CORNER,$$corner,$(FLAT_LANE_SPEF)) \
	    FLAT_LIBERTY="$$( [ $$corner = SS ] && echo '$(FLAT_LIBERTY_SS)' || echo '$(FLAT_LIBERTY_FF)' )" \
	    OMP_NUM_THREADS=$(FLAT_THREADS) \
	        timeout $(FLAT_TIMEOUT_S) $(PNR) -threads $(FLAT_THREADS) -exit tools/flat_timing.tcl > $$folder/session.log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - begin )); \
	    echo "exit_status $$status" >> $$folder/summary.txt; \
	    echo "session_seconds $$seconds" >> $$folder/summary.txt; \
	    if [ $$status -eq 124 ]; then echo "flat-timing: $$corner $$mode timed out after $$seconds s" | tee -a $$folder/session.log; \
	    elif [ $$status -ne 0 ]; then echo "flat-timing: $$corner $$mode stopped (exit $$status) after $$seconds s" | tee -a $$folder/session.log; \
	        grep -m 3 -E '^(Error|\[ERROR)' $$folder/session.log; \
	    else echo "flat-timing: $$corner $$mode took $$seconds s" | tee -a $$folder/session.log; fi; \
	done
	@python3 flow/flat_report.py $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(subst :,-,$(session))) \
	    --csv $(FLAT_RESULT) --target $(FLAT_TARGET) --commit $$(git rev-parse --short HEAD) \
	    --signoff-timing $(FLAT_SIGNOFF_TIMING)

# Run the check on two damaged inputs and see it fail on each
# One run lacks the lane's SPEF. The other ties u_lane3's clock pin low in a copy of the top netlist, which
# leaves that lane's registers unclocked.
FLAT_FAULT := $(FLAT_BUILD)/fault
flat-timing-fault:
	@rm -rf $(FLAT_FAULT); mkdir -p $(FLAT_FAULT)
	@test -s $(FLAT_TOP_NETLIST) || { echo "flat-timing-fault: FAIL missing $(FLAT_TOP_NETLIST)"; exit 1; }
	@echo "flat-timing-fault: a run without the lane's SPEF"
	@if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=SS:func FLAT_LANE_SPEF=$(FLAT_FAULT)/missing/CORNER.spef \
	    FLAT_BUILD=$(FLAT_FAULT)/spef FLAT_RESULT=$(FLAT_FAULT)/spef.csv FLAT_TARGET=flat-timing-fault \
	    > $(FLAT_FAULT)/spef.log 2>&1; then echo "flat-timing-fault: FAIL the check passed without the lane's SPEF"; exit 1; fi
	@grep -q 'FAIL missing $(FLAT_FAULT)/missing/SS.spef' $(FLAT_FAULT)/spef.log || \
	    { echo "flat-timing-fault: FAIL the check stopped for another cause, see $(FLAT_FAULT)/spef.log"; exit 1; }
	@grep -m 1 'FAIL missing' $(FLAT_FAULT)/spef.log
	@echo "flat-timing-fault: a run with u_lane3's clock tied low"
	@sed '/^ *vlsu_lane u_lane3 (/,/);/s/\.clk([^)]*)/.clk(1'"'"'b0)/' $(FLAT_TOP_NETLIST) > $(FLAT_FAULT)/top.v
	@! cmp -s $(FLAT_TOP_NETLIST) $(FLAT_FAULT)/top.v || { echo "flat-timing-fault: FAIL the copy is undamaged"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=SS:func FLAT_TOP_NETLIST=$(FLAT_FAULT)/top.v \
	    FLAT_BUILD=$(FLAT_FAULT)/clock FLAT_RESULT=$(FLAT_FAULT)/clock.csv FLAT_TARGET=flat-timing-fault \
	    > $(FLAT_FAULT)/clock.log 2>&1; then echo "flat-timing-fault: FAIL the check passed with a lane unclocked"; exit 1; fi
	@grep -q 'registers unclocked' $(FLAT_FAULT)/clock/SS-func/session.log || \
	    { echo "flat-timing-fault: FAIL the check stopped for another cause, see $(FLAT_FAULT)/clock.log"; exit 1; }
	@grep -m 1 'unclocked register' $(FLAT_FAULT)/clock/SS-func/session.log
	@grep -m 1 'flat-timing: FAIL' $(FLAT_FAULT)/clock.log
	@echo "flat-timing-fault: the check refused both damaged inputs"
