# Four-state runs of the testbench in Poppy

SIM_BUILD := build/sim4
SIM_DESIGN := designs/vlsu.json
SIM_PERIOD_NS := 1.111
SIM_TIMEOUT_S := 300

.PHONY: bench-4state bench-4state-fault

# Run every plusargs entry of the design description from the project root, as the sign-off bench does
bench-4state:
	@mkdir -p $(SIM_BUILD)
	@python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(SIM_BUILD)/files.f
	@python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["bench"]["plusargs"]))' > $(SIM_BUILD)/runs.txt
	@failed=0; passed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',_'); \
	    timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $(SIM_BUILD)/files.f --top $$(python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])') \
	        --seed 1 --threads 1 $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$$name.log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^[[:space:]]*$$' $(SIM_BUILD)/$$name.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/$$name.log; then \
	        echo "bench-4state: PASS $$plusargs"; passed=$$((passed + 1)); \
	    else \
	        echo "bench-4state: FAIL $$plusargs (exit $$status), see $(SIM_BUILD)/$$name.log"; tail -5 $(SIM_BUILD)/$$name.log; failed=$$((failed + 1)); \
	    fi; \
	done < $(SIM_BUILD)/runs.txt; \
	echo "bench-4state: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# See the runner refuse a run that cannot pass: an unknown test name
bench-4state-fault:
	@mkdir -p $(SIM_BUILD)-fault
	@python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); d["bench"]["plusargs"] = ["+test=no_such_run"]; json.dump(d, open("$(SIM_BUILD)-fault/design.json", "w"))'
	@if $(MAKE) --no-print-directory bench-4state SIM_DESIGN=$(SIM_BUILD)-fault/design.json SIM_BUILD=$(SIM_BUILD)-fault > $(SIM_BUILD)-fault/run.log 2>&1; then \
	    echo "bench-4state-fault: FAIL the runner passed an unknown test"; exit 1; fi
	@echo "bench-4state-fault: the runner refused an unknown test"

# Control outputs known after reset, four-state; the planted fault skips the reset
XCHECK_BUILD := build/xcheck
.PHONY: xcheck xcheck-fault

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print("\n".join(d["files"] + ["tb/models/" + f for f in __import__("os").listdir("tb/models")] + ["tb/vlsu_reset_x_tb.sv"]))' > $(XCHECK_BUILD)/files.f
	@timeout $(SIM_TIMEOUT_S) $(SIM) sim -f $(XCHECK_BUILD)/files.f --top vlsu_reset_x_tb --seed 1 --threads 1 $(XCHECK_ARGS) > $(XCHECK_BUILD)/run.log 2>&1; \
	    status=$$?; grep -E '^(reset_x|ERROR)' $(XCHECK_BUILD)/run.log | head -12; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(XCHECK_BUILD)/run.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "xcheck: PASS"; \
	    else echo "xcheck: FAIL (exit $$status), see $(XCHECK_BUILD)/run.log"; exit 1; fi

xcheck-fault:
	@if $(MAKE) --no-print-directory xcheck XCHECK_ARGS=+skip_reset XCHECK_BUILD=$(XCHECK_BUILD)-fault > /dev/null 2>&1; then \
	    echo "xcheck-fault: FAIL the check passed with no reset"; exit 1; fi
	@grep -q '^BENCH FAIL' $(XCHECK_BUILD)-fault/run.log || { echo "xcheck-fault: FAIL the run ended before the check"; exit 1; }
	@grep -m 2 -E '^ERROR .* is unknown' $(XCHECK_BUILD)-fault/run.log
	@echo "xcheck-fault: the check refused the unit with no reset"
