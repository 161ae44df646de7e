#!/bin/bash
# Usage: tests/proofs/check.sh OUT_DIR PROOF.sby..., from the project's root.
set -u

out=$(realpath -m "$1")
shift
limit=${PROOF_TIMEOUT:-3600}
failed=0

command -v sby >/dev/null || { echo "PROOF FAIL: sby not found"; exit 1; }
[ $# -gt 0 ] || { echo "PROOF FAIL: no proof named"; exit 1; }
mkdir -p "$out"

for proof in "$@"; do
  name=$(basename "$proof" .sby)
  if [ ! -f "$proof" ]; then
    echo "PROOF FAIL $name: missing $proof"
    failed=1
    continue
  fi

  # TASKS
  # Paths in a .sby are read from the folder that holds it.
  folder=$(dirname "$proof")
  tasks=$(cd "$folder" && sby --dumptasks "$name.sby") || { echo "PROOF FAIL $name: sby could not read the file"; failed=1; continue; }
  if [ -z "$tasks" ]; then
    workdirs=("$out/$name")
    labels=("$name")
  else
    workdirs=()
    labels=()
    for task in $tasks; do
      workdirs+=("$out/${name}_$task")
      labels+=("$name:$task")
    done
  fi

  # RUN
  # Files run one after the other, and the tasks of a file THREADS at a time.
  # A task that sby leaves without a status, or with any status but PASS, fails.
  rm -rf "${workdirs[@]}"
  start=$(date +%s)
  (cd "$folder" && timeout "$limit" sby -f -j "${THREADS:-1}" --prefix "$out/$name" "$name.sby") > "$out/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ $code -eq 124 ]; then
    echo "PROOF FAIL $name: stopped after the ${limit} s time-out"
    failed=1
  elif [ $code -ne 0 ]; then
    echo "PROOF FAIL $name: sby returned $code, see $out/$name.log"
    failed=1
  fi
  for index in "${!workdirs[@]}"; do
    status=$(awk 'NR == 1 {print $1}' "${workdirs[$index]}/status" 2>/dev/null)
    if [ "$status" = "PASS" ]; then
      echo "PROOF PASS ${labels[$index]} (${seconds} s for the file)"
    else
      echo "PROOF FAIL ${labels[$index]}: status ${status:-missing}, see ${workdirs[$index]}/logfile.txt"
      failed=1
    fi
  done
done

exit $failed
