#!/usr/bin/env bash
# each argument is a make target; every one runs, and the summary line counts them
set -u
passed=0
failed=0
failures=""
mkdir -p build/ci

for target in "$@"; do
  start=$(date +%s)
  if make "$target" > "build/ci/$target.log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  echo "$status $target ($(( $(date +%s) - start )) s)"
  if [ "$status" = FAIL ]; then
    tail -n 40 "build/ci/$target.log"
  fi
done

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
