#!/usr/bin/env bash
# usage: stage.sh LOCK DONE STAMP 'OTHER_PREREQUISITES' -- COMMAND...
# the level's lock keeps two makes from building in one folder at once; a make that waited finds the stage
# done and runs nothing
set -euo pipefail

lock=$1
done=$2
stamp=$3
previous=$4
shift 5

mkdir -p "$(dirname "$lock")"
exec 9>"$lock"
flock 9

# done meanwhile when newer than every prerequisite
if [[ -e $done && $done -nt $stamp ]]; then
  current=1
  for input in $previous; do
    if [[ ! $done -nt $input ]]; then
      current=0
    fi
  done
  if (( current )); then
    echo "$done: built meanwhile"
    exit 0
  fi
fi

rm -f "$done"
"$@"
touch "$done"
