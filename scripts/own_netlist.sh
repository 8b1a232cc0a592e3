#!/usr/bin/env bash
# Prints the netlist of LEVEL at STAGE: the flow's final netlist, or for
# "place" one written from the placed database whenever that is newer
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
stage=${2:-place}

if [ "$stage" = final ]; then
  # the ECO's netlist where the level has one; TOP_BUILD names the top's
  # folder when it is not the flow's own
  folder=build/$level
  if [ "$level" = pcdm_top ] && [ -n "${TOP_BUILD:-}" ]; then
    folder=$TOP_BUILD
  fi
  if [ -f "$folder/7_eco.v" ]; then
    echo "$folder/7_eco.v"
  else
    echo "$folder/6_final.v"
  fi
  exit 0
fi

odb=build/$level/3_place.odb
netlist=build/own/${level}_place.v
if [ ! -f "$odb" ]; then
  echo "$odb is missing" >&2
  exit 1
fi
if [ ! "$netlist" -nt "$odb" ]; then
  mkdir -p build/own
  if ! IN_ODB=$odb OUT_V=$netlist.$$ timeout 600 openroad -no_init -no_splash -exit -threads 2 \
      scripts/write_netlist.tcl > "build/own/${level}_place.log" 2>&1; then
    tail -n 20 "build/own/${level}_place.log" >&2
    exit 1
  fi
  mv "$netlist.$$" "$netlist"
fi
echo "$netlist"
