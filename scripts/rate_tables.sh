#!/bin/sh
# Usage: scripts/rate_tables.sh BENCH OUT_DIR
# Runs every cell of the two rate tables with the bench's rates run, at most
# RATE_JOBS (4) at a time, and prints both tables as list-tables.
set -eu

BENCH=$1
OUT=$2
JOBS=${RATE_JOBS:-4}
LOGS=$OUT/logs
export BENCH LOGS
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status

# name, then plusargs
cells() {
  for e in 1 2 4 6; do
    for gap in 0 4 2 1; do
      echo "ports_e${e}_gap${gap} +rates_table=ports +rates_e=$e +rates_gap=$gap"
    done
  done
  echo "queue_random_12 +rates_table=queue +rates_increment=random +rates_flows=12"
  for flows in 24 40 70 300 1000; do
    echo "queue_equal_$flows +rates_table=queue +rates_increment=equal +rates_flows=$flows"
  done
}

started=$(date +%s)
cells | xargs -P "$JOBS" -L 1 sh -c '
  name=$1
  shift
  status=0
  "$BENCH" +test=rates "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  echo "$status" > "$LOGS/$name.status"
' cell
seconds=$(($(date +%s) - started))

paragraph() {
  echo "$*" | fold -s -w 78 | sed 's/ *$//'
  echo
}

thousands() {
  echo "$1" | sed 's/^\([0-9]\)\([0-9][0-9][0-9]\)$/\1,\2/'
}

# A cell passes when its run ends in BENCH PASS with no failure. Its figure
# is printed whatever the verdict.
passed() {
  grep -q '^BENCH PASS$' "$LOGS/$1.log" && ! grep -q 'BENCH FAIL\|%Error' "$LOGS/$1.log"
}

value() {
  log=$LOGS/$1.log
  figure=$(awk '$1 == "FIGURE" { print $3 }' "$log")
  if [ -z "$figure" ]; then
    figure="none"
  elif [ "$2" = ports ]; then
    figure=$(awk -v v="$figure" 'BEGIN { printf "%.3f", v / 1000 }')
  fi
  if ! passed "$1"; then
    figure="$figure (fails)"
  fi
  echo "$figure"
}

# the run's bound over its window, per 1,000 cycles, with its cause
bound() {
  awk '/^port 0: .* at most / {
    split($0, part, " departures in ")
    split(part[2], words, " ")
    window = words[1]
    sub(/.* at most /, "")
    sub(/, at least.*/, "")
    most = $1
    sub(/^[0-9]+ \(/, "")
    sub(/\)$/, "")
    printf "%.1f (%s)\n", most * 1000 / window, $0
    exit
  }' "$LOGS/$1.log"
}

# packets held by each flow of the ports table, over all its cells
held() {
  for log in "$LOGS"/ports_*.log; do
    awk '/^ports: / { print $(NF - 4); exit }' "$log"
  done | sort -n | uniq | awk '{ v[NR] = $1 } END { print (NR > 1 ? v[1] " to " v[NR] : v[1]) }'
}

paragraph "Departures per cycle of each of four ports (the mean of the four), from" \
  "\`\`+test=rates +rates_table=ports +rates_e=E +rates_gap=G\`\`. Each port p has 16" \
  "flows of consecutive numbers (16p to 16p + 15), all with 64-byte packets at" \
  "weight 199, an increment of 800. The flows are admitted from idle with" \
  "\`\`HOLD_DEPARTURES\`\` set, so that each starts at tag V + 800 with V = 0, and" \
  "each holds $(held) packets when the hold is released. Arrivals of the same" \
  "packets then come one per G cycles round the same 64 flows. The egress is" \
  "always ready and returns each head length E cycles after it takes the" \
  "departure. The window is 1,000 cycles after 500 cycles of warm-up."

echo ".. list-table::"
echo "   :header-rows: 1"
echo
echo "   * - E"
echo "     - no arrivals"
echo "     - arrivals, one per four cycles"
echo "     - one per two cycles"
echo "     - one per cycle"
for e in 1 2 4 6; do
  echo "   * - $e"
  for gap in 0 4 2 1; do
    echo "     - $(value "ports_e${e}_gap${gap}" ports)"
  done
done
echo

paragraph "Departures per 1,000 cycles of port 0, from \`\`+test=rates" \
  "+rates_table=queue +rates_flows=N +rates_increment=equal\`\` (or \`\`random\`\`)," \
  "with \`\`SORTER_ENTRIES\`\` = 16, E = 1, the egress always ready and no arrivals" \
  "after the build. The flows are 0 to N - 1, admitted from idle with" \
  "\`\`HOLD_DEPARTURES\`\` set, so that each starts at tag V + inc with V = 0. Equal" \
  "increments are 800, from 64-byte packets at weight 199. Random increments lie" \
  "between 50 and 5,000, each from the shortest length that some weight turns" \
  "into it exactly, as listed below. Every flow holds enough packets to stay" \
  "backlogged through the window, 6,000 cycles after 2,000 cycles of warm-up." \
  "The bound is the specification's over the window."

echo ".. list-table::"
echo "   :header-rows: 1"
echo
echo "   * - increments"
echo "     - flows"
echo "     - departures per 1,000 cycles"
echo "     - bound"
echo "   * - random"
echo "     - 12"
echo "     - $(value queue_random_12 queue)"
echo "     - $(bound queue_random_12)"
for flows in 24 40 70 300 1000; do
  echo "   * - equal"
  echo "     - $(thousands "$flows")"
  echo "     - $(value "queue_equal_$flows" queue)"
  echo "     - $(bound "queue_equal_$flows")"
done
echo

echo ".. list-table::"
echo "   :header-rows: 1"
echo
echo "   * - flow"
echo "     - length (bytes)"
echo "     - weight"
echo "     - increment"
awk '/^flow [0-9]+: length/ {
  gsub(/[:,]/, "")
  printf "%s %s %s %s\n", $2, $4, $6, $8
}' "$LOGS/queue_random_12.log" | while read -r flow length weight inc; do
  echo "   * - $flow"
  echo "     - $length"
  echo "     - $weight"
  echo "     - $(thousands "$inc")"
done
echo

failed=""
for name in $(cells | awk '{ print $1 }'); do
  passed "$name" || failed="$failed $name"
done
echo "rates: $(cells | wc -l) cells in $seconds s, $JOBS at a time, logs in $LOGS"
if [ -n "$failed" ]; then
  echo "rates: failing cells:$failed"
  for name in $failed; do
    echo "  $name: $(grep -m 1 'BENCH FAIL\|%Error' "$LOGS/$name.log" || echo "no BENCH PASS")"
  done
  exit 1
fi
