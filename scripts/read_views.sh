#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/jorhat_fre}
export VIEWS=${VIEWS:-$build/views}
export WORK=${WORK:-$build/read_views}
threads=${THREADS:-4}

rm -rf "$WORK"
mkdir -p "$WORK"
: > "$WORK/status"

session() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$WORK/$name.log" 2>&1
  local code=$?
  echo "$name $code $((SECONDS - start))" >> "$WORK/status"
  echo "$name: exit $code, $((SECONDS - start)) s"
}

# the block in a top level with its model, then the flat netlist in each mode
for corner in ss tt ff; do
  session abstract_$corner env PART=abstract CORNER=$corner openroad -exit -no_init -threads "$threads" scripts/read_views.tcl
  for mode in func shift bare; do
    session flat_${mode}_$corner env PART=flat CORNER=$corner MODE=$mode sta -no_init -exit -threads "$threads" scripts/read_views.tcl
  done
done

# the register clone record against the views' netlist
session clones python3 scripts/check_clone_record.py "$VIEWS/jorhat_fre_clones.csv" "$VIEWS/jorhat_fre.v"

# the logs against every unmatched object, and the port timing table
env PART=verdict sta -no_init -exit scripts/read_views.tcl 2>&1 | tee "$WORK/verdict.log"
