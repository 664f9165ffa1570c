BENCH_DIR := build/bench
BENCH_THREADS ?= 4
bench_design := designs/d2d_top.json
bench_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(bench_design)'))['files']))")
bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(bench_design)'))['bench']['files']))")
bench_runs = $(shell python3 -c "import json; print(' '.join(a.replace('+test=','').split()[0] for a in json.load(open('$(bench_design)'))['bench']['plusargs']))")

.PHONY: lint bench unit

# lint of every level in the simulator's front end
lint:
	mkdir -p $(BENCH_DIR)
	verilator --lint-only -Wall -Wno-fatal --top-module d2d_top $(bench_rtl) $(SIM_MODELS) \
	  > $(BENCH_DIR)/lint.log 2>&1 || { cat $(BENCH_DIR)/lint.log; exit 1; }
	@! grep -q "%Error" $(BENCH_DIR)/lint.log
	@echo "lint: $$(grep -c '%Warning' $(BENCH_DIR)/lint.log) warnings, see $(BENCH_DIR)/lint.log"

$(BENCH_DIR)/obj/d2d_tb: $(bench_design) $(RTL_ALL) $(SIM_MODELS) $(wildcard tb/*.sv model/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module d2d_tb \
	  -Mdir $(BENCH_DIR)/obj -o d2d_tb $(bench_rtl) $(SIM_MODELS) $(bench_files) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# every run of the top bench, as the sign-off command runs them
bench: $(BENCH_DIR)/obj/d2d_tb
	@passed=0; failed=0; \
	for run in $(bench_runs); do \
	  $(BENCH_DIR)/obj/d2d_tb +test=$$run +period_ns=0.709 > $(BENCH_DIR)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    passed=$$((passed+1)); echo "PASS $$run"; else failed=$$((failed+1)); echo "FAIL $$run"; \
	    grep -m3 -E "BENCH FAIL|Error|error" $(BENCH_DIR)/$$run.log; fi; \
	  grep -h "^FIGURE" $(BENCH_DIR)/$$run.log || true; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; test $$failed -eq 0

# unit benches of each level; the engine at its default NUM_INJ_QUEUES and at both ends of
# the legal range
unit:
	bash tests/unit/engine/run.sh
	bash tests/unit/engine/run.sh 2
	bash tests/unit/engine/run.sh 8
	bash tests/unit/router/run.sh
	bash tests/unit/top/run.sh
