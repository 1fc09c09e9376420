#!/bin/bash
set -uo pipefail

if [ $# -lt 6 ]; then
  echo "usage: stage.sh DIR STAGE PRODUCT SETTINGS INPUT... -- COMMAND..."
  exit 2
fi
dir=$1 stage=$2 product=$3 settings=$4
shift 4
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# An input FILE:A,B stands for the sections # A and # B of FILE only
section_sum() {
  local file=${1%%:*} names=${1#*:}
  [ -f "$file" ] || return 1
  for name in ${names//,/ }; do
    grep -q "^# $name\$" "$file" || return 1
  done
  awk -v names=",$names," '
    /^# [A-Z][A-Z ]*$/ { keep = index(names, "," substr($0, 3) ",") > 0 }
    keep' "$file" | sha256sum | sed "s|-\$|$1|"
}

mkdir -p "$dir/logs" "$dir/reports"
sums=""
for input in "${inputs[@]}"; do
  if [[ $input == *:* ]]; then
    sum=$(section_sum "$input")
  else
    sum=$(sha256sum "$input" 2>/dev/null)
  fi
  if [ -z "$sum" ]; then
    echo "$stage: input $input is missing"
    exit 1
  fi
  sums+="$sum"$'\n'
done
# The stamp holds the hash of the settings and of every input's content, so
# a stage runs again when they change and never for a date alone.
hash=$({ printf '%s\n' "$settings"; printf '%s\n' "$sums"; } | sha256sum | cut -d' ' -f1)
stamp=$dir/$stage.stamp

if [ -f "$product" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamp" "$product"
log=$dir/logs/$stage.log
echo "$stage: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || [ ! -f "$product" ]; then
  grep -E '^(\[ERROR|Error|ERROR)' "$log" | tail -5
  echo "$stage: failed after $seconds s"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$stage $seconds" >> "$dir/logs/times.txt"
echo "$stage: done in $seconds s"
