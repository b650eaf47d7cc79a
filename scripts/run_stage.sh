#!/bin/sh
set -eu

stamp=$1
output=$2
shift 2

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ "$#" -eq 0 ]; then
  echo "run_stage: missing -- before the command" >&2
  exit 2
fi
shift

# HASH OF THE INPUTS
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "run_stage: input $file is missing" >&2
    exit 2
  fi
done
digest=$( { printf '%s\n' "$*"; cat $inputs; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "run_stage: $output is up to date"
  exit 0
fi

# RUN
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
if [ ! -f "$output" ]; then
  echo "run_stage: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
