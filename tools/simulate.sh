#!/usr/bin/env bash
# Usage: tools/simulate.sh [--gates] FILES.f TOP [+PLUSARG ...]   (from the project's root)
set -u

options=()
if [ "$1" = "--gates" ]; then
  options+=(-nospecify)
  shift
fi
list=$1
top=$2
shift 2
threads=${THREADS:-3}

exec poppy sim "${options[@]}" -f "$list" --top "$top" --threads "$threads" --build-threads "$threads" "$@"
