#!/bin/sh
set -u
model=$1
build=$2
expect=$3
broken=${4:-0}
name=$(basename "$model" .m)
[ "$broken" = 0 ] || name="$name-broken-$broken"
threads=${THREADS:-2}
mkdir -p "$build"

# GENERATE
sed "s/^  BROKEN: 0;/  BROKEN: $broken;/" "$model" > "$build/$name.m"
if ! grep -q "^  BROKEN: $broken;" "$build/$name.m"; then
  echo "$name: BROKEN constant not found" >&2
  exit 1
fi
rumur --threads "$threads" --deadlock-detection stuck "$build/$name.m" --output "$build/$name.c" || exit 1
cc -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread || exit 1

# CHECK
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ "$status" = 124 ]; then
  echo "$name: did not finish in 300 s" >&2
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: no state count in $build/$name.log" >&2
  exit 1
fi
if grep -q "No error found" "$build/$name.log"; then
  found=pass
elif grep -q "error(s) found" "$build/$name.log"; then
  found=fail
else
  echo "$name: no verdict in $build/$name.log" >&2
  exit 1
fi
reason=
if [ "$found" = fail ]; then
  reason=$(grep -m1 -i -E "assertion failed|failed liveness|deadlock|not hit|undefined value|invariant" "$build/$name.log" | sed 's/^[[:space:]]*//')
fi
echo "$name: $found, $states states, $seconds s${reason:+, $reason}"
grep "cover " "$build/$name.log" | sed 's/^[[:space:]]*/  /'

if [ "$found" != "$expect" ]; then
  echo "$name: expected $expect" >&2
  exit 1
fi
