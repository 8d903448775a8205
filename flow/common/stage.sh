#!/usr/bin/env bash
# usage: stage.sh LOCK DONE STAMP PREVIOUS_DONE -- COMMAND...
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

if [[ -e $done && $done -nt $stamp && ( -z $previous || $done -nt $previous ) ]]; then
  echo "$done: built meanwhile"
  exit 0
fi

rm -f "$done"
"$@"
touch "$done"
