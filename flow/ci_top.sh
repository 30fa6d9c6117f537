#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# CI places the slice only through global placement, so the top's synthesis
# takes the slice's views from that database. They are written to a folder
# of the CI's own and stand for the slice's pins and arcs only.
slice_work=build/ci/slice_for_top
mkdir -p "$slice_work/results/asap7/phb_slice/base"
cp build/flow/phb_slice/results/asap7/phb_slice/ci/3_3_place_gp.odb \
  "$slice_work/results/asap7/phb_slice/base/3_place.odb"

make -f flow/lilypad_phb.mk abstract synth SLICE_WORK="$PWD/$slice_work" \
  TOP_WORK="$PWD/build/ci/lilypad_phb"
