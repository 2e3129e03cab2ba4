#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 4 ]; then
  echo "usage: views_damage.sh VIEWS COMMITTED_SDC FLAT FOLDER"
  exit 2
fi
views=$1/vlsu_slice
work=$1/work
committed=$2
flat=$3
out=$4
rm -rf "$out"
mkdir -p "$out"
for file in vlsu_slice_SS.spef vlsu_slice.lef vlsu_slice_SS.lib vlsu_slice_func_SS.sdc vlsu_slice.v vlsu_slice.gds; do
  [ -s "$views/$file" ] || { echo "views_damage.sh: no $views/$file; run make views"; exit 1; }
done

# must_differ FILE ORIGINAL: the damage took hold.
must_differ() {
  if cmp -s "$1" "$2"; then
    echo "views_damage.sh: $1 is not damaged"
    exit 1
  fi
}

# PARASITICS CUT OFF HALFWAY
lines=$(wc -l < "$views/vlsu_slice_SS.spef")
head -n $((lines / 2)) "$views/vlsu_slice_SS.spef" > "$out/truncated.spef"

# ABSTRACT WITHOUT ITS MACRO
sed '/^MACRO vlsu_slice$/,/^END vlsu_slice$/d' "$views/vlsu_slice.lef" > "$out/no_macro.lef"
must_differ "$out/no_macro.lef" "$views/vlsu_slice.lef"

# ABSTRACT WITH A PIN RENAMED
sed -E 's/^(  (PIN|END) lane_flush)$/\1ed/' "$views/vlsu_slice.lef" > "$out/renamed_pin.lef"
must_differ "$out/renamed_pin.lef" "$views/vlsu_slice.lef"

# LIBERTY WITH A SYNTAX ERROR, AND WITH A PIN RENAMED
sed '20i %% not liberty' "$views/vlsu_slice_SS.lib" > "$out/syntax.lib"
sed 's/pin("lane_flush")/pin("lane_flushed")/' "$views/vlsu_slice_SS.lib" > "$out/renamed_pin.lib"
must_differ "$out/renamed_pin.lib" "$views/vlsu_slice_SS.lib"

# CONSTRAINTS THAT STILL SOURCE THE HELPER, NAME A MISSING PORT, OR LEAVE OUT THE LATENCY
cp "$committed" "$out/sources.sdc"
grep -q "^source " "$out/sources.sdc" || { echo "views_damage.sh: $committed sources nothing"; exit 1; }
sed 's/lane_st_valid lane_st_data/lane_st_vld lane_st_data/' "$views/vlsu_slice_func_SS.sdc" > "$out/unmatched.sdc"
must_differ "$out/unmatched.sdc" "$views/vlsu_slice_func_SS.sdc"
sed -E 's/^(set_input_delay -clock clk -min) [0-9.]+ /\1 0 /' "$views/vlsu_slice_func_SS.sdc" > "$out/no_latency.sdc"
must_differ "$out/no_latency.sdc" "$views/vlsu_slice_func_SS.sdc"

# NETLIST WITH A MASTER THAT NO LIBRARY HOLDS
sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_Q /' "$views/vlsu_slice.v" > "$out/unlinked.v"
must_differ "$out/unlinked.v" "$views/vlsu_slice.v"

# STREAM CUT OFF HALFWAY, AND AN OUTLINE A ROW TALLER
size=$(stat -c %s "$views/vlsu_slice.gds")
head -c $((size / 2)) "$views/vlsu_slice.gds" > "$out/truncated.gds"
[ -s "$work/outline-vlsu_slice.txt" ] || { echo "views_damage.sh: no slice outline in $work; run make views"; exit 1; }
awk '{ printf "%.4f %.4f\n", $1, $2 + 0.27 }' "$work/outline-vlsu_slice.txt" > "$out/taller_outline.txt"

# FLAT TIMING WITH A REPORT MISSING, AND OLDER THAN ITS NETLIST
for case in flat_missing flat_stale; do
  for run in func_SS func_FF shift_SS shift_FF; do
    mkdir -p "$out/$case/$run"
    cp -p "$flat/$run"/*.txt "$out/$case/$run/"
  done
done
rm "$out/flat_missing/func_FF/hold_paths.txt"
touch -d "2000-01-01" "$out/flat_stale/func_SS/summary.txt"

# VIEWS WITHOUT ONE OF THEIR CONSTRAINTS
mkdir -p "$out/incomplete/vlsu_slice"
for file in "$views"/vlsu_slice*; do
  ln -s "$file" "$out/incomplete/vlsu_slice/$(basename "$file")"
done
rm "$out/incomplete/vlsu_slice/vlsu_slice_shift_FF.sdc"
