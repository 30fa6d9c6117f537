#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The flow's hooks stop it on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
make -f flow/phb_slice.mk ci_place

