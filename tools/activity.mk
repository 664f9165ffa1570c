POPPY ?= poppy
POPPY_THREADS ?= 4

# activity of the top bench's workload run, written as SAIF from a window of the run
# arguments: file list, log, SAIF, first tick, last tick (0 for the end of the run)
workload_activity = $(POPPY) sim -f $(1) --top d2d_tb --seed 1 --threads $(POPPY_THREADS) +test=workload +period_ns=0.709 \
  --activity $(3) --activity-scope d2d_tb.dut --activity-from $(4) $(if $(filter-out 0,$(5)),-timeout $(5)) \
  > $(2) 2>&1
