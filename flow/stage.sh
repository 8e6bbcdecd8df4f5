#!/bin/sh
set -e
output=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "FAILED: $output needs $file, which is missing"
    exit 1
  fi
done

# Content hash of the inputs and the command
hash=$( { for file in $inputs; do sha256sum < "$file"; done; echo "$*"; } | sha256sum | cut -d' ' -f1 )
if [ -f "$output" ] && [ -f "$output.sha256" ] && [ "$(cat "$output.sha256")" = "$hash" ]; then
  echo "up to date: $output"
  exit 0
fi

mkdir -p "$(dirname "$output")/logs"
log="$(dirname "$output")/logs/$(basename "$output" .odb).log"
rm -f "$output.sha256"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "FAILED: $output (log $log)"
  exit 1
fi
echo "$hash" > "$output.sha256"
echo "built: $output in $(( $(date +%s) - start )) s (log $log)"
