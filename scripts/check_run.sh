#!/usr/bin/env bash
# One check with its log and summary

set -uo pipefail
if [ $# -lt 4 ]; then
  echo "usage: check_run.sh NAME FOLDER [INPUTS...] -- COMMAND..." >&2
  exit 2
fi
name=$1
folder=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "check_run: $name: no command after --" >&2
  exit 2
fi
shift

# Run the check with its output in a log
mkdir -p "$folder"
log=$folder/$name.log
summary=$folder/$name.txt
rm -f "$summary"
start=$SECONDS
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Say on which databases it ran
states=()
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "check_run: $name: FAIL: no input list $file"
    status=1
    continue
  fi
  states+=("$(sed -n 's/^level //p' "$file") $(sed -n 's/^state //p' "$file")")
done
where="final databases"
for state in "${states[@]}"; do
  case $state in
    *" final") ;;
    *" placed") where="the placed database, not final" ;;
    *) where="a database that is not final" ;;
  esac
done
[ ${#states[@]} -eq 0 ] && where="the inputs named in the log"

# Write the summary: inputs, figures, misses and the verdict
{
  echo "check $name"
  for file in "${inputs[@]}"; do
    [ -f "$file" ] && sed 's/^/input /' "$file"
  done
  grep -E '^FIGURE ' "$log"
  grep -E ': (FAIL|note)' "$log" | head -n 40
  if [ "$status" -eq 0 ]; then
    echo "result pass on $where, in $((SECONDS - start)) s"
  else
    echo "result FAIL on $where, in $((SECONDS - start)) s"
  fi
  echo "log $log"
} > "$summary"
echo "check_run: $name $([ "$status" -eq 0 ] && echo passed || echo FAILED) on $where, summary in $summary"
exit "$status"
