#!/usr/bin/env bash
# Verdict of kept check statuses

set -u

usage="usage: scripts/check_status.sh [--all] FOLDER CHECK..."

# Parse the options
all=0
if [ "${1:-}" = --all ]; then
  all=1
  shift
fi
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
folder=$1
shift

# Read each listed check's status
# A check without a status did not run, because a build it needs failed.
failed=()
for name in "$@"; do
  file="$folder/$name.status"
  if [ ! -f "$file" ]; then
    echo "FAIL  $name: no status (not run; a build it needs failed)"
    failed+=("$name")
  elif [ "$(cat "$file")" != 0 ]; then
    echo "FAIL  $name: exit status $(cat "$file")"
    failed+=("$name")
  else
    echo "PASS  $name"
  fi
done

# Fail statuses that no list names
# With --all the list is every check of the run, so a status under another
# name comes from a check that the list lost.
if [ $all = 1 ]; then
  for file in "$folder"/*.status; do
    [ -e "$file" ] || continue
    name=$(basename "$file" .status)
    case " $* " in
      *" $name "*) ;;
      *) echo "FAIL  $name: status $(cat "$file") from a check that is not listed"
         failed+=("$name") ;;
    esac
  done
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "CHECKS FAIL: ${failed[*]}"
  exit 1
fi
echo "CHECKS PASS: all $# passed"
