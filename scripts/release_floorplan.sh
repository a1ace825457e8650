#!/bin/sh
# the floorplan of an earlier release, built from its own commit: the frozen check holds the
# ports, pins, pin order and outline to it
set -eu
commit=$1
out=$2
threads=${3:-8}

rm -rf "$out/src"
mkdir -p "$out/src"
git archive "$commit" | tar -x -C "$out/src"
out=$(cd "$out" && pwd)
make --no-print-directory -C "$out/src" floorplan BUILD="$out" THREADS="$threads"
test -s "$out/pnr/1_floorplan.def"
