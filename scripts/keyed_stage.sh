#!/usr/bin/env bash
# ============================================================================
# keyed_stage.sh
# Reruns a flow stage only when its inputs' content changes
# ============================================================================
#
# keyed_stage.sh [--stamp] KEY OUTPUT INPUT... -- COMMAND...
#
# The key is a hash of the command line and of the content of every input,
# an earlier stage's key file among them. A fresh checkout gives every file
# a new date, so make's own test would redo the whole flow. With --stamp the
# key is written for an output built by hand from the same inputs.
set -euo pipefail

stamp=0
if [ "${1:-}" = "--stamp" ]; then
  stamp=1
  shift
fi

key_file=$1
output=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "keyed_stage: no command after --" >&2
  exit 2
fi
shift

# Paths inside the checkout count from its root, so that a checkout laid
# out elsewhere keeps its keys.
root=$(cd "$(dirname "$0")/.." && pwd)

# content key
key=$(
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [ ! -f "$input" ]; then
        echo "keyed_stage: input $input is missing" >&2
        exit 2
      fi
      printf '%s ' "$input"
      sha256sum <"$input"
    done
  } | sed "s#$root#.#g" | sha256sum | cut -d' ' -f1
)

name=$(basename "$key_file" .key)
if [ -f "$key_file" ] && [ -e "$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "keyed_stage: $name is up to date"
  exit 0
fi

if [ $stamp -eq 1 ]; then
  if [ ! -e "$output" ]; then
    echo "keyed_stage: cannot stamp $name, $output is missing" >&2
    exit 2
  fi
  mkdir -p "$(dirname "$key_file")"
  echo "$key" >"$key_file"
  echo "keyed_stage: $name stamped"
  exit 0
fi

rm -f "$key_file"
echo "keyed_stage: running $name"
"$@"
if [ ! -e "$output" ]; then
  echo "keyed_stage: $name did not write $output" >&2
  exit 1
fi
mkdir -p "$(dirname "$key_file")"
echo "$key" >"$key_file"
