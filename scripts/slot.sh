#!/bin/sh
if [ $# -lt 3 ] || ! [ "$2" -ge 1 ] 2> /dev/null; then
  echo "usage: slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]" >&2
  exit 2
fi
command -v flock > /dev/null || { echo "slot.sh: flock is not installed" >&2; exit 2; }
folder=$1
slots=$2
shift 2
mkdir -p "$folder" || exit 2

# The lock is held on descriptor 9 of this shell, which the command does not inherit, so the slot is
# freed when the command ends or this shell is killed.
waited=0
while :; do
  slot=1
  while [ "$slot" -le "$slots" ]; do
    exec 9>> "$folder/slot$slot"
    if flock -n 9; then
      echo "slot $slot of $slots, after $waited s: $*"
      "$@" 9>&-
      exit $?
    fi
    exec 9>&-
    slot=$((slot + 1))
  done
  sleep 5
  waited=$((waited + 5))
done
