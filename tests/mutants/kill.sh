#!/bin/sh
# usage: kill.sh NUMBER FOLDER
root=$(cd "$(dirname "$0")/../.." && pwd)
number=$1
mkdir -p "$2" && work=$(cd "$2" && pwd)
job=$root/tests/mutants/$number

fail() {
    echo "FAIL mutant $number: $1"
    exit 1
}

test -f "$job/kill" -a -f "$job/mutant.patch" || fail "no kill file or patch in tests/mutants/$number"
set -a
. "$job/kill"
set +a

# UNCHANGED RTL
rm -rf "$work/real" "$work/mutant"
start=$(date +%s)
RTL_DIR=$root/rtl UNIT_OUT=$work/real sh "$root/$BENCH" > "$work/real.log" 2>&1 \
    || { tail -5 "$work/real.log"; fail "the bench does not pass on the unchanged RTL"; }

# MUTATED COPY
mkdir -p "$work/mutant"
cp -r "$root/rtl" "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$job/mutant.patch" || fail "the patch does not apply to rtl/"
diff -q -r "$root/rtl" "$work/mutant/rtl" > /dev/null && fail "the patch changes nothing"
if RTL_DIR=$work/mutant/rtl UNIT_OUT=$work/mutant/out sh "$root/$BENCH" > "$work/mutant.log" 2>&1; then
    fail "the bench passes on the mutant"
fi
grep -q "$MESSAGE" "$work/mutant.log" || { tail -5 "$work/mutant.log"; fail "the bench failed on the mutant, but not with '$MESSAGE'"; }
seconds=$(( $(date +%s) - start ))
echo "PASS mutant $number: $(grep -m 1 "$MESSAGE" "$work/mutant.log" | sed 's/^ *//')"
grep ': FAIL' "$work/mutant.log" | sed 's/^/    failed on the mutant: /'
echo "    ($BENCH passes on the unchanged RTL, $seconds s for both)"
