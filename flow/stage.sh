#!/bin/sh
# Content-keyed build stage

set -eu

# Take the folder, the input files, a separator and the command
dir=$1
shift

# Hash the inputs, the command and the tools
key_file=$(mktemp)
trap 'rm -f "$key_file"' EXIT
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stage: missing input $1" >&2
    exit 1
  fi
  printf 'file %s ' "$1" >> "$key_file"
  sha256sum < "$1" >> "$key_file"
  shift
done
if [ "$#" -eq 0 ]; then
  echo "stage: no command given" >&2
  exit 1
fi
shift
printf 'command %s\n' "$*" >> "$key_file"
yosys -V >> "$key_file"
nextpnr-ecp5 --version >> "$key_file" 2>&1
ecppack --version >> "$key_file" 2>&1
key=$(sha256sum < "$key_file" | cut -d' ' -f1)

# Skip the stage when inputs, command and tools match the last success
if [ -f "$dir/.stage-key" ] && [ "$(cat "$dir/.stage-key")" = "$key" ]; then
  echo "stage: $dir is up to date"
  exit 0
fi

# Rebuild from an empty folder
rm -rf "$dir"
mkdir -p "$dir"
echo "stage: building $dir"
start=$(date +%s)
"$@"
echo "$key" > "$dir/.stage-key"
echo "stage: $dir done in $(( $(date +%s) - start )) s"
