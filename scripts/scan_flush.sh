#!/bin/sh
set -u
level=${1:-}
case $level in
  atu_port) [ $# -eq 2 ] || { echo "usage: $0 atu_port PORT_NETLIST" >&2; exit 2; } ;;
  atu_top) [ $# -eq 3 ] || { echo "usage: $0 atu_top TOP_NETLIST PORT_NETLIST" >&2; exit 2; } ;;
  *) echo "usage: $0 atu_port|atu_top NETLIST..." >&2; exit 2 ;;
esac
shift
output=${GATE_DIR:-build/gate}/scan_$level
limit=${GATE_TIMEOUT:-3600}
python=${PYTHON:-python3}
mkdir -p "$output"

# INPUTS
for tool in iverilog vvp timeout $python; do
  command -v $tool > /dev/null || { echo "MISS $level scan: $tool not found"; exit 1; }
done
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "MISS $level scan: $netlist not found"; exit 1; }
done
scripts/gate_cells.sh "$output/cells.v" || { echo "MISS $level scan: no cell models"; exit 1; }

# CLOCK-TO-OUTPUT OF 1 PS
# The flush judges the chains' order and length, not their timing: hold and
# setup of the shift paths are flat timing's (make own-flat-shift-FF). The
# models have no delay, so an edge reaches each flop after as many delta
# cycles as its clock path has gates, and a flop whose clock passes more gates
# than its neighbour's output path takes the neighbour's new value in the same
# edge. On run top_route_07 that happened where chain 33 passes from an fclk
# register behind a clock gate to a cclk register, whose sclk passes the 22
# balancing buffers ahead of the cclk test mux, and the chain read one flop
# short. Every flip-flop's and latch's output therefore changes 1 ps after its
# clock, once every zero-delay clock edge has arrived.
sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.001) (\2, \3);/' "$output/cells.v" > "$output/cells_q.v"
delayed=$(grep -c 'buf #(0.001) (QN\?, int_fwire_IQ' "$output/cells_q.v")
if [ "$delayed" -ne 69 ]; then
  echo "MISS $level scan: the flop models' outputs were not found ($delayed given a delay)"
  exit 1
fi
mv "$output/cells_q.v" "$output/cells.v"

# CHAINS FROM THE NETLIST
# A chain that breaks, forks or misses a flop fails here already. The flush
# still runs, so that it shows how the break behaves.
start=$(date +%s)
$python scripts/scan_chains.py $level "$@" --include "$output/chains.svh" > "$output/chains.txt"
traced=$?
cat "$output/chains.txt"
if [ $traced -gt 1 ] || [ ! -s "$output/chains.svh" ]; then
  echo "MISS $level scan: the chains could not be traced"
  exit 1
fi

# COMPILE
if ! iverilog -g2012 -o "$output/sim.vvp" -s scan_flush_tb -DLEVEL=$level -I "$output" \
    tests/gate/scan_flush_tb.sv "$output/cells.v" macros/*.v "$@" > "$output/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$output/compile.log" | head -n 20
  echo "MISS $level scan: the netlist does not compile, see $output/compile.log"
  exit 1
fi

# SHIFT
timeout -k 30 "$limit" vvp -n "$output/sim.vvp" > "$output/sim.log" 2>&1
status=$?
end=$(date +%s)
grep "^MISS" "$output/sim.log" | head -n 20
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "MISS $level scan: the simulation did not finish within $limit s"
  exit 1
fi
if [ $status -ne 0 ] || ! tail -n 3 "$output/sim.log" | grep -q "^GATE PASS scan"; then
  grep "^GATE" "$output/sim.log" | tail -n 1
  echo "MISS $level scan: see $output/sim.log"
  exit 1
fi
if [ $traced -ne 0 ]; then
  echo "MISS $level scan: the flush passed, but the chain trace failed"
  exit 1
fi
echo "PASS $level scan: $(tail -n 3 "$output/sim.log" | grep '^GATE PASS' | cut -d: -f2- | sed 's/^ *//') ($((end - start)) s)"
