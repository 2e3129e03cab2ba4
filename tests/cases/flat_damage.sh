#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 4 ]; then
  echo "usage: flat_damage.sh FUNC_SDC TOP_SPEF TOP_NETLIST FOLDER"
  exit 2
fi
mkdir -p "$4"

# CLOCK PERIOD CUT TO 500 PS
sed 's/-period 813.8 /-period 500 /' "$1" > "$4/short_period.sdc"
if cmp -s "$1" "$4/short_period.sdc"; then
  echo "flat_damage.sh: no period of 813.8 in $1"
  exit 1
fi

# TOP PARASITICS THAT NAME SLICE 3 AS A MISSING SLICE 9
# A pin is written as u_slice3:pin, or through the name map as *N:pin with *N u_slice3.
sed -e 's/\bu_slice3:/u_slice9:/g' -e 's/^\(\*[0-9]* \)u_slice3$/\1u_slice9/' "$2" > "$4/slice3_renamed.spef"
if cmp -s "$2" "$4/slice3_renamed.spef"; then
  echo "flat_damage.sh: no pin of u_slice3 in $2"
  exit 1
fi

# ONE TOP CELL OF A MASTER THAT NO LIBRARY HOLDS
sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_Q /' "$3" > "$4/unlinked.v"
if cmp -s "$3" "$4/unlinked.v"; then
  echo "flat_damage.sh: no BUFx2_ASAP7_75t_L in $3"
  exit 1
fi
