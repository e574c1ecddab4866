#!/bin/sh
# variant.sh MODEL NAME DEADLOCK SED EXPECTED
set -e
model=$1
name=$2
deadlock=$3
edit=$4
expected=$5
build=${BUILD:-../build/model}/variants
mkdir -p "$build"

sed "$edit" "$model" > "$build/$name.m"
if cmp -s "$model" "$build/$name.m"; then
  echo "$name: the edit changed nothing"
  exit 1
fi
${RUMUR:-rumur} --threads ${THREADS:-4} --deadlock-detection "$deadlock" --output "$build/$name.c" "$build/$name.m"
${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

if "$build/$name" > "$build/$name.log" 2>&1; then
  echo "$name: no counterexample"
  exit 1
fi
if ! grep -q "$expected" "$build/$name.log"; then
  echo "$name: failed, but not with: $expected"
  grep -A2 "error trace for" "$build/$name.log"
  exit 1
fi
echo "$name: fails as expected ($expected)"
