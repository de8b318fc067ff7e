#!/bin/bash
# Proof that one mutant of puw_vga changes no output
#
# usage: [HOLD_LOW="test_mode"] run.sh NUMBER [MINUTES] [ENGINE]
# ENGINE is pdr (default) or bmc:DEPTH

set -euo pipefail

number=$1
minutes=${2:-30}
engine=${3:-pdr}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
variant=m$number${HOLD_LOW:+-low-${HOLD_LOW// /-}}
build=${BUILD:-$root/build}
work=$build/mutant_proof/$variant
export HOLD_LOW=${HOLD_LOW:-}

# ABC can hang under a long TMPDIR
export TMPDIR=/tmp

mkdir -p "$work"
cd "$work"

# Mutated copy and miter
"$here/mutants.py" "$number" "$root" "$work"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/puw_vga.json")
GOLD_FILES=$(for file in $files; do printf '%s ' "$root/$file"; done) \
GATE_FILES=$(for file in $files; do printf '%s ' "$work/$file"; done) \
CELLS=$here/cells.sv \
PAIR=$here/macro_pair.v \
RESETLESS=$(cat resetless) \
OUT=$work/miter.il \
  yosys -q -l miter.log -y "$here/miter.py" > /dev/null
grep 'miter.py:' miter.log

# Signal correspondence first merges the registers that the two designs
# share, which leaves the property checker only the mutant's own cone.
case $engine in
  pdr)
    task=prove
    options="mode prove"
    engine_line="abc scorr; pdr"
    ;;
  bmc:*)
    task=bmc
    options="mode bmc
depth ${engine#bmc:}"
    engine_line="abc bmc3"
    ;;
  *)
    echo "run.sh: engine is pdr or bmc:DEPTH" >&2
    exit 2
    ;;
esac

cat > $task.sby <<SBY
[options]
$options
timeout $((minutes * 60))

[engines]
$engine_line

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
SBY

start=$(date +%s)
sby -f $task.sby > $task.out || true
seconds=$(( $(date +%s) - start ))
status=$(cut -d' ' -f1 $task/status 2>/dev/null || echo ERROR)
if [ "$status" = FAIL ]; then
  "$here/differs.py" $task/engine_0/trace.vcd | tee $task/differs.txt
fi
echo "$variant $task ${minutes}min $status ${seconds}s" | tee -a "$build/mutant_proof/results.txt"
