#!/usr/bin/env bash
# usage: stage.sh LOCK DONE STAMP 'OTHER_PREREQUISITES' -- COMMAND...
# runs one stage of a level under the level's lock, so that two makes never build in one folder at once;
# a make that waited finds the stage done by the other and runs nothing
set -euo pipefail

lock=$1
done=$2
stamp=$3
previous=$4
shift 5

mkdir -p "$(dirname "$lock")"
exec 9>"$lock"
flock 9

# built meanwhile when newer than every prerequisite: the stamp, the previous stage and any other input,
# such as the tile views of the top's synthesis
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
