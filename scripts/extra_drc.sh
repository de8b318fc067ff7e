#!/bin/bash
# The kit's extra DRC rules (its sg13g2_maximal deck) on one GDS, as one
# KLayout process. Not a sign-off check: sign-off leaves these rules out at
# this size. Every line that the deck prints gets a UTC time stamp, so a run
# that is stopped still shows which rules it had finished and what each found.
#
#   scripts/extra_drc.sh GDS OUTDIR [THREADS] [TOPCELL] [MODE]
#
# MODE is the deck's run mode, deep (the default) or flat.
#
# OUTDIR/maximal.log     the deck's output, one time-stamped line each
# OUTDIR/maximal.lyrdb   the deck's report database (written when the deck ends)
# OUTDIR/run.txt         GDS checksum, command, start, end and exit status
set -euo pipefail

gds=${1:?usage: extra_drc.sh GDS OUTDIR [THREADS]}
out=${2:?usage: extra_drc.sh GDS OUTDIR [THREADS]}
threads=${3:-8}
topcell=${4:-puw}
mode=${5:-deep}
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
deck=$drc/rule_decks/sg13g2_maximal.drc

for f in "$gds" "$deck"; do
  [ -f "$f" ] || { echo "extra_drc: FAIL: no file $f" >&2; exit 2; }
done

mkdir -p "$out"
# KLayout takes a relative report path from the GDS's folder
out=$(realpath "$out")
rm -f "$out/maximal.log" "$out/maximal.lyrdb" "$out/maximal.klayout.log"
cmd="klayout -b -r '$deck' -rd input='$(realpath "$gds")' -rd topcell=$topcell \
-rd report='$out/maximal.lyrdb' -rd log='$out/maximal.klayout.log' \
-rd threads=$threads -rd run_mode=$mode"
{
  echo "gds_sha256 $(sha256sum "$gds" | cut -d' ' -f1)"
  echo "command $cmd"
  echo "start $(date -u +%FT%TZ)"
} > "$out/run.txt"

# script(1) gives the deck a terminal, so its lines come out as each rule ends
status=0
script -qfec "$cmd" /dev/null </dev/null \
  | while IFS= read -r line; do printf '%s %s\n' "$(date -u +%T)" "${line%$'\r'}"; done \
  > "$out/maximal.log" || status=$?

{
  echo "end $(date -u +%FT%TZ)"
  echo "exit $status"
} >> "$out/run.txt"

total=$(grep -c ' Rule .*error(s)' "$out/maximal.log" || true)
found=$(awk '/ Rule .*error\(s\)/ && $(NF-1) != 0' "$out/maximal.log" | wc -l)
if [ "$status" -ne 0 ] || ! grep -q 'Number of DRC errors for maximum rule set' "$out/maximal.log"; then
  echo "extra_drc: FAIL: the deck did not end (exit $status) after $total rules" >&2
  exit 1
fi
# KLayout exits 0 even when it cannot write the report
if grep -q 'ERROR' "$out/maximal.log" || [ ! -s "$out/maximal.lyrdb" ]; then
  echo "extra_drc: FAIL: the deck ended after $total rules, but wrote no report or printed an error" >&2
  exit 1
fi
echo "extra_drc: the deck ended: $total rules, $found with violations"
grep 'Number of DRC errors for maximum rule set' "$out/maximal.log"
