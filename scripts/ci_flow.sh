#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

level=ocm_bank
constraints=${1:-constraints/${level}_func.sdc}
build=${CI_BUILD_DIR:-build/ci}
start=$(date +%s)

flow() {
  make --no-print-directory -f tools/flow.mk LEVEL=$level BUILD_DIR=$build/$level "$@"
}

step() {
  echo "== $1 ($(( $(date +%s) - start )) s)"
}

# SYNTHESIS AND GLOBAL PLACEMENT
step "synthesis, floorplan and global placement"
flow global-place

# CONSTRAINTS, MACROS AND SUPPLIES
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, read by the router from the global placement.
step "checks of $constraints"
flow checks CHECK_SDC="$constraints"

# EQUIVALENCE
step "equivalence check of the synthesized netlist"
flow equiv EQUIV_DIR=$build/equiv/$level

step "passed"
