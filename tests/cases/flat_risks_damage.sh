#!/usr/bin/env bash
set -uo pipefail
if [ $# -lt 7 ] || [ $# -gt 8 ]; then
  echo "usage: flat_risks_damage.sh FUNC_SDC TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF MACRO_LIB FOLDER [TIMING_SCRIPT]"
  exit 2
fi
sdc=$1
top_netlist=$2
slice_netlist=$3
top_spef=$4
slice_spef=$5
macro_lib=$6
folder=$7
timing=${8:-scripts/flat_timing.tcl}
mkdir -p "$folder/station7_renamed"

# STATION 7 RENAMED IN THE TOP NETLIST AND ITS PARASITICS
# Both files change alike, so the design links and every net keeps its parasitics. Only
# the mission risks look for the station by name.
sed 's/\bu_station7\//u_stationX\//g' "$top_netlist" > "$folder/station7_renamed.v"
sed 's/\bu_station7\//u_stationX\//g' "$top_spef" > "$folder/station7_renamed.spef"
if cmp -s "$top_netlist" "$folder/station7_renamed.v" || cmp -s "$top_spef" "$folder/station7_renamed.spef"; then
  echo "flat_risks_damage.sh: no cell of u_station7 in $top_netlist or $top_spef"
  exit 1
fi

# RUN
log=$folder/station7_renamed/log.txt
env FLAT_CORNER=FF FLAT_MODE=func FLAT_CLOCKS=propagated FLAT_SDC="$sdc" \
  FLAT_TOP_NETLIST="$folder/station7_renamed.v" FLAT_SLICE_NETLIST="$slice_netlist" \
  FLAT_TOP_SPEF="$folder/station7_renamed.spef" FLAT_SLICE_SPEF="$slice_spef" \
  FLAT_MACRO_LIB="$macro_lib" FLAT_OUT="$folder/station7_renamed" \
  sta -no_init -no_splash -threads 2 -exit "$timing" > "$log" 2>&1
status=$?

# The run must fail, on the renamed station and on nothing else.
if [ $status -eq 0 ]; then
  echo "flat_risks_station7_renamed passed"
  exit 1
fi
found=$(grep -a -E '^FAIL risks: no register matches \^u_station7/' "$log" | head -1)
other=$(grep -a -E '^FAIL ' "$log" | grep -a -v -E '^FAIL risks: .*u_station7' | head -1)
if [ -z "$found" ] || [ -n "$other" ]; then
  echo "flat_risks_station7_renamed failed, but not on u_station7 alone: ${other:-no FAIL line on u_station7}"
  tail -5 "$log"
  exit 1
fi
echo "flat_risks_station7_renamed fails: $found"
