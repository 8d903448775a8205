#!/usr/bin/env bash
# usage: stamp.sh LEVEL STAGE PREVIOUS_STAMP WORDS
# prints the content hash of a stage's inputs, one line a file
set -euo pipefail

level=$1
stage=$2
previous=$3
words=$4
dir=flow/$level

if [[ $stage == synth ]]; then
  settings=$dir/config.mk
else
  settings=$dir/$stage.mk
fi

files=()
if [[ -n $previous ]]; then
  files+=("$previous")
fi

if [[ -f $settings ]]; then
  files+=("$settings")
  while read -r name; do
    # synthesis skips later stages' settings
    if [[ $stage == synth && $name =~ /(floorplan|place|cts|route|final)\.mk$ ]]; then
      continue
    fi
    if [[ -f $name ]]; then
      files+=("$name")
    fi
  done < <(grep -oE '\$\((LEVEL|COMMON)_DIR\)/[A-Za-z0-9_./-]+' "$settings" \
    | sed -e "s|\$(LEVEL_DIR)|$dir|" -e 's|\$(COMMON_DIR)|flow/common|' | sort -u)
fi

# RTL of the design file
if [[ $stage == synth ]]; then
  while read -r name; do
    files+=("$name")
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
  echo "words $words"
fi

sha256sum "${files[@]}"
