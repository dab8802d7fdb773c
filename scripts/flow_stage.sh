#!/usr/bin/env bash
# Flow stage with content stamp

set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: flow_stage.sh NAME OUTPUT SETTINGS INPUT... -- COMMAND..." >&2
  exit 2
fi
name=$1
output=$2
settings=$3
stamp=$output.hash
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "flow_stage: $name: no command after --" >&2
  exit 2
fi
shift

# Hash the inputs and the settings line
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "flow_stage: $name: missing input $file" >&2
    exit 1
  fi
done
hash=$( { md5sum "${inputs[@]}" | cut -d' ' -f1; printf '%s\n' "$settings"; } | md5sum | cut -d' ' -f1)

# Skip a stage whose output and stamp are current
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "flow_stage: $name is up to date"
  exit 0
fi

# Run the stage and stamp its output
mkdir -p "$(dirname "$output")"
rm -f "$stamp"
echo "flow_stage: running $name"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "flow_stage: $name wrote no $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "flow_stage: $name done in $(( $(date +%s) - start )) s"
