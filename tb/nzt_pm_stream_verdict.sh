#!/usr/bin/env bash
# verdict line of one bench run on both grades, read from BASE.GRADE.log, .status and .txt
set -u
name=$1
base=$2
problems=()

for grade in 1125 1250; do
  log=$base.$grade.log
  status=$(cat "$base.$grade.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || grep -q '^BENCH FAIL' "$log" || [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    problems+=("$grade bench did not pass (exit $status)")
  fi
  [ -s "$base.$grade.txt" ] || problems+=("$grade wrote no pm stream")
done

grep -q '^gather valid copy: not in this grade$' "$base.1125.log" || problems+=("1125 reports a copy")

copy=$(grep -m 1 '^gather valid copy: [0-9]' "$base.1250.log")
pattern='^gather valid copy: ([0-9]+) cycles checked, ([0-9]+) with stall, ([0-9]+) with stall in reset, ([0-9]+) mismatches$'
if [[ $copy =~ $pattern ]]; then
  [ "${BASH_REMATCH[1]}" -gt 0 ] || problems+=("1250 checked no cycle")
  [ "${BASH_REMATCH[4]}" -eq 0 ] || problems+=("1250 copy mismatches ${BASH_REMATCH[4]}")
else
  problems+=("1250 gave no copy summary")
fi

# streams are compared only when both were written
if [ -s "$base.1125.txt" ] && [ -s "$base.1250.txt" ] && ! cmp -s "$base.1125.txt" "$base.1250.txt"; then
  diff "$base.1125.txt" "$base.1250.txt" | head -n 20 > "$base.diff"
  line=$(cmp "$base.1125.txt" "$base.1250.txt" 2>&1 | awk '/differ/ { print $NF; exit } /EOF/ { print "end"; exit }')
  if [ "$line" = end ]; then
    problems+=("pm stream differs from the 1.125 GHz grade in length")
  else
    problems+=("pm stream differs from the 1.125 GHz grade at cycle $line")
  fi
fi

stream=$(grep -m 1 '^pm stream: ' "$base.1250.log" | sed 's/^pm stream: //')
if [ ${#problems[@]} -eq 0 ]; then
  echo "PASS  $name: ${stream:-no stream summary}; ${copy#gather valid copy: }"
else
  joined=$(printf '%s; ' "${problems[@]}")
  echo "FAIL  $name: ${joined%; }"
fi
