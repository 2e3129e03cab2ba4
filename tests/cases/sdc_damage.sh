#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: sdc_damage.sh FUNC_SDC FOLDER"
  exit 2
fi
mkdir -p "$2"

# PORT NAME THAT MATCHES NOTHING
sed 's/lane_ld_credit/lane_ld_credits/' "$1" > "$2/unmatched.sdc"
if cmp -s "$1" "$2/unmatched.sdc"; then
  echo "sdc_damage.sh: no lane_ld_credit in $1"
  exit 1
fi

# STATUS OUTPUTS WITHOUT AN OUTPUT DELAY
sed -e '/-max [0-9]* \[get_ports spine_sts_\*\]/d' -e 's/ spine_sts_\*}\]/}]/' "$1" > "$2/unconstrained.sdc"
if cmp -s "$1" "$2/unconstrained.sdc"; then
  echo "sdc_damage.sh: no spine_sts_* group in $1"
  exit 1
fi
