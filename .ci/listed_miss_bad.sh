#!/usr/bin/env bash
# Bad cases of the listed-miss judge (.ci/listed_miss.py): a log made of the listed lines of
# the grade's floorplan step is taken as its listed miss, and each bad copy is refused: the
# step passing, an added FAIL line, another utilization figure, a stage's last line missing
# (a crash), and a listing whose pending row is not there.
set -uo pipefail
cd "$(dirname "$0")/.."
dir=build/ci/listed_miss_bad
rm -rf "$dir" && mkdir -p "$dir"
step=s1000_floorplan
awk -F '\t' -v step=$step '$1 == step {print $4}' .ci/listed_misses > "$dir/good.log"
test -s "$dir/good.log" || { echo "no listed lines for $step"; exit 1; }
judge() { python3 .ci/listed_miss.py "$1" signoff/pending $step "$2" "$3"; }

status=0
if judge .ci/listed_misses 2 "$dir/good.log"; then echo "accepted: the listed lines"; else echo "refused the listed lines"; status=1; fi

refused() {
  local name=$1
  shift
  if "$@" > "$dir/$name.out" 2>&1; then
    echo "NOT refused: $name"
    status=1
  else
    echo "refused: $name ($(head -1 "$dir/$name.out"))"
  fi
}
refused passing judge .ci/listed_misses 0 "$dir/good.log"
{ cat "$dir/good.log"; echo "FAIL: 3 ports off their edges"; } > "$dir/added.log"
refused added_fail judge .ci/listed_misses 2 "$dir/added.log"
sed 's/utilization 56\.3%/utilization 56.9%/' "$dir/good.log" > "$dir/figure.log"
refused other_figure judge .ci/listed_misses 2 "$dir/figure.log"
grep -v "(placed) meets the targets" "$dir/good.log" > "$dir/crash.log"
refused crash judge .ci/listed_misses 2 "$dir/crash.log"
sed 's/\ts1000-floorplan\t/\ts1000-unlisted\t/' .ci/listed_misses > "$dir/listing"
refused unlisted_row judge "$dir/listing" 2 "$dir/good.log"
exit $status
