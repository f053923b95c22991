#!/bin/sh
# usage: tests/formal/run.sh [patch]
set -eu

formal=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$formal/../.." && pwd)
patch_file=$(realpath "${1:-$repo/tests/cases/bench/cordic_done_reset.patch}")
scratch=${FORMAL_SCRATCH:-$repo/build/formal}
work=$scratch/$(basename "$patch_file" .patch)

# original and patched copies of the rtl
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant"
cp -R "$repo/rtl" "$work/original/"
cp -R "$repo/rtl" "$work/mutant/"
patch -p1 --quiet -d "$work/mutant" < "$patch_file"
export FORMAL_SOURCES="$work"

cd "$formal"
status=0
for task in prove cover; do
    sby -f -d "$work/$task" loop_update_equiv.sby "$task" > "$work/$task.log" 2>&1 || true
    grep -E "summary|DONE" "$work/$task.log" | sed 's/^SBY *[0-9:]* //'
    verdict=$(cut -d ' ' -f 1 "$work/$task/status" 2>/dev/null || echo ERROR)
    echo "$task: $verdict"
    if [ "$verdict" != PASS ]; then
        status=1
        break
    fi
done

name=$(basename "$patch_file")
if [ $status -eq 0 ]; then
    echo "PASS loop update equivalence with $name"
else
    echo "FAIL loop update equivalence with $name"
fi
exit $status
