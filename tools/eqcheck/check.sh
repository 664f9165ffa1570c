#!/usr/bin/env bash
# equivalence of a placed level with its RTL
# arguments: level, synthesis folder (for its hints), placed database, work folder, RTL files
set -euo pipefail
level=$1
hints=$2/hints
database=$3
mkdir -p "$4"
# the checker refuses a path through a symbolic link, and build/ is one
work=$(realpath "$4")
shift 4
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-600}

# slow-corner cell libraries, as in synthesis
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*)
  done
done

# macros are boxes compared at their pins: the SRAM views in the partitions, the
# partitions themselves at the top. clk_ctl at the top is generated inside from clk, so
# clk is the only clock input, and with the second clock the guard against pulses is off.
boxes=()
control_rule=on
golden_x=free
case $level in
  d2d_engine)
    libraries+=("$kit/fakeram_256x128.lib")
    # at three injection queues the two-bit queue number of a held beat indexes a
    # three-entry vector (queue_full_next[input_queue] in d2d_engine_inject), and the
    # RTL reads x at the number 3, which the queue number never takes. with that x
    # free the search found no relation within 1,500 s, on the synthesized netlist
    # too; taken as a don't-care, as synthesis takes it, the check ends in 90 s.
    golden_x=dont_care
    ;;
  d2d_router) libraries+=("$kit/fakeregfile_64x64.lib") ;;
  d2d_top)
    boxes=(--blackbox d2d_engine --blackbox d2d_router)
    control_rule=off
    ;;
  *) echo "unknown level $level"; exit 1 ;;
esac

test -f "$database" || { echo "$level: no placed layout $database"; exit 1; }
test -d "$hints" || { echo "$level: no synthesis hints $hints"; exit 1; }
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

rm -rf "$work/inputs"
rm -f "$work"/{job.yaml,run.log,report.json,eqcheck.log,netlist.log,reference.log}
mkdir -p "$work/inputs"

# netlist
DATABASE=$database NETLIST=$work/inputs/$level.v laypnr -no_init -threads "$threads" -exit \
  tools/eqcheck/netlist.tcl > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; exit 1; }

# reference from the RTL, without the scan outputs that the chains rewire
gatesyn ref --top "$level" "${library_options[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/inputs/findings.txt" -o "$work/inputs/$level.ref.v" "$@" \
  > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 1; }

# job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|${liberty%, }|" \
  -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@HINTS@|$(realpath "$hints")|" \
  -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" tools/eqcheck/job.yaml > "$work/job.yaml"

# the checker takes its inputs one folder below the one it runs in; only exit 0 passes,
# and 2, no answer within the budget, fails like any other
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log | cut -c1-800 || true
echo "$level: eqcheck exit $status, $(date -u +%H:%M:%S)"
exit $status
