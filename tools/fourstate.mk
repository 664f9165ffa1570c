POPPY ?= poppy
POPPY_THREADS ?= 4

# four-state run of checks/fourstate/fourstate_tb.sv: file list, log, further options
# The simulator starts every variable at X. Its exit code is appended to the log.
fourstate_run = $(POPPY) sim -f $(1) --top fourstate_tb --seed 1 --threads $(POPPY_THREADS) $(3) > $(2) 2>&1; \
  echo "simulator exit $$?" >> $(2)
