#!/usr/bin/env bash
# usage: scripts/check_views.sh VIEW_DIR DESIGN
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 VIEW_DIR DESIGN" >&2
  exit 2
fi
views=$1
design=$2
status=0

# every view, with a line that names the design
expected=(
  "$design.lef" "^MACRO $design\$"
  "$design.v" "^module $design "
  "$design.spef" "^\*DESIGN \"$design\"\$"
)
for mode in func shift capture; do
  expected+=("${design}_$mode.sdc" "^current_design $design\$")
  for corner in SS TT FF; do
    expected+=("${design}_${mode}_$corner.lib" "^ *cell \\(\"$design\"\\)")
  done
done

failed() {
  echo "FAIL $views/$1: $2"
  status=1
}

# a GDS stream begins with its HEADER record
gds=$views/$design.gds
if [ ! -s "$gds" ]; then
  failed "$design.gds" "missing or empty"
elif [ "$(head -c 4 "$gds" | od -An -tx1 | tr -d ' \n')" != "00060002" ]; then
  failed "$design.gds" "no GDS header"
fi

for ((index = 0; index < ${#expected[@]}; index += 2)); do
  name=${expected[index]}
  pattern=${expected[index + 1]}
  if [ ! -s "$views/$name" ]; then
    failed "$name" "missing or empty"
  elif ! grep -q -m 1 -E "$pattern" "$views/$name"; then
    failed "$name" "no line matching '$pattern'"
  fi
done

count=$((${#expected[@]} / 2 + 1))
if [ $status -eq 0 ]; then
  echo "PASS $views: $count views of $design"
fi
exit $status
