#!/usr/bin/env bash
# CI step runner

record=${CI_RECORD:?CI_RECORD names the step record}

# Start the record
if [ "$1" = "--begin" ]; then
  date +%s > "$record.start"
  : > "$record"
  exit 0
fi

# Print every step's verdict and time, and fail if one failed
if [ "$1" = "--summary" ]; then
  total=$(( $(date +%s) - $(cat "$record.start") ))
  echo "ci: summary"
  awk '{ printf "  %-16s %-5s %5d s", $1, $2, $3; if (NF > 3) printf "  from %5d s", $4; print "" }' "$record"
  failed=$(awk '$2 != "pass" { printf " %s", $1 }' "$record")
  if [ -n "$failed" ]; then
    echo "ci: FAIL after $total s, failed:$failed"
    exit 1
  fi
  echo "ci: pass after $total s"
  exit 0
fi

# Run one step, printing the tail of its log if it fails
name=$1
shift
log=
if [ "$1" = "--log" ]; then
  log=$2
  shift 2
fi
echo "ci: $name started at $(date +%T)"
start=$(date +%s)
offset=$(( start - $(cat "$record.start" 2>/dev/null || echo "$start") ))
"$@"
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  verdict=pass
else
  verdict=FAIL
  if [ -n "$log" ] && [ -f "$log" ]; then
    echo "ci: last lines of $log"
    tail -20 "$log"
  fi
fi
echo "ci: $name $verdict after $seconds s"
echo "$name $verdict $seconds $offset" >> "$record"
exit $status
