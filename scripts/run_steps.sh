#!/bin/bash
# Run make targets side by side: run_steps.sh LOG_DIR 'TARGET [VAR=VALUE ...]' ...
# Each step logs to LOG_DIR/TARGET.log and appends 'TARGET status seconds' to
# LOG_DIR/times.txt. Every step runs to its end; the exit status is 1 if any failed.

log_dir=$1
shift
mkdir -p "$log_dir"

pids=()
names=()
for step in "$@"; do
  read -r -a words <<< "$step"
  name=${words[0]}
  (
    start=$(date +%s)
    make --no-print-directory "${words[@]}" > "$log_dir/$name.log" 2>&1
    status=$?
    echo "$name $status $(( $(date +%s) - start ))" >> "$log_dir/times.txt"
    exit $status
  ) &
  pids+=($!)
  names+=("$name")
  echo "started $name (log $log_dir/$name.log)"
done

failed=()
for index in "${!pids[@]}"; do
  if ! wait "${pids[$index]}"; then
    failed+=("${names[$index]}")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "passed: ${names[*]}"
