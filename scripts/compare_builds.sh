#!/usr/bin/env bash
# Compares the results of two build folders file by file (databases, netlists, DEF, SDC, SPEF, GDS) and prints
# one line a file: same, same but for dates, sorted same, DIFFERENT or missing. An SDC that the timer writes may
# list its derates in another order, so SDC files are also compared sorted; a SPEF is also compared without its
# *DATE line; a GDS also with its dates blanked (scripts/gds_same.py). Exit 1 if any file differs or is missing.
# usage: scripts/compare_builds.sh BUILD_A BUILD_B [LEVEL ...]     (levels default to partition cluster)
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B [LEVEL ...]" >&2
  exit 2
fi
a=$1
b=$2
shift 2
levels=${*:-partition cluster}
here=$(dirname "$0")
status=0
for level in $levels; do
  if [ ! -d "$a/$level/results" ]; then
    echo "$level: no $a/$level/results"
    status=1
    continue
  fi
  for path in "$a/$level/results"/*; do
    name=$(basename "$path")
    case $name in *.odb|*.v|*.def|*.sdc|*.spef|*.gds) ;; *) continue;; esac
    other=$b/$level/results/$name
    if [ ! -f "$other" ]; then
      verdict=missing
    elif cmp -s "$path" "$other"; then
      verdict=same
    else
      case $name in
        *.sdc) diff -q <(sort "$path") <(sort "$other") > /dev/null && verdict="sorted same" || verdict=DIFFERENT;;
        *.spef) diff -q <(grep -v '^\*DATE' "$path") <(grep -v '^\*DATE' "$other") > /dev/null \
                  && verdict="same but for dates" || verdict=DIFFERENT;;
        *.gds) python3 "$here/gds_same.py" "$path" "$other" > /dev/null && verdict="same but for dates" || verdict=DIFFERENT;;
        *) verdict=DIFFERENT;;
      esac
    fi
    case $verdict in DIFFERENT|missing) status=1;; esac
    printf '%-10s %-34s %s\n' "$level" "$name" "$verdict"
  done
done
exit $status
