POPPY ?= poppy
POPPY_THREADS ?= 4

# activity of the top bench's workload run, written as SAIF from a window of the run
# arguments: file list, log, SAIF, first tick, last tick (0 for the end of the run),
# further options
workload_activity = $(POPPY) sim -f $(1) --top d2d_tb --seed 1 --threads $(POPPY_THREADS) +test=workload +period_ns=0.709 \
  --activity $(3) --activity-scope d2d_tb.dut --activity-from $(4) $(if $(filter-out 0,$(5)),-timeout $(5)) $(6) \
  > $(2) 2>&1

# a netlist's registers power up with some value, as silicon's do; a four-state run
# would start them unknown, and the epoch register, which no reset clears, would stay
# so and send every SYNC with an unknown tag and CRC. its runs start every register
# at 0.
netlist_activity_options = --x-initial 0
