#!/bin/sh
# ----------------------------------------------------------------------------
# rotated_bank.sh          Floorplan check against a quarter-turned bank
# ----------------------------------------------------------------------------
#
# Usage: rotated_bank.sh PLACED_DEF WORK_DIR, with FLOW_HOME and PDK_ROOT set.
# Passes only if the floorplan check refuses the copy, on the orientation.

set -eu
placed=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

sed '/^    - gen_bank\\\[0\\\]\.u_bank\.u_sram\.u_macro /s/) N ;$/) W ;/' "$placed" > "$work/rotated_bank.def"
if ! grep -q '^    - gen_bank\\\[0\\\]\.u_bank\.u_sram\.u_macro .*) W ;$' "$work/rotated_bank.def"; then
  echo "rotated_bank: bank 0 was not found unrotated in $placed"
  exit 1
fi

if env DEF_FILE="$work/rotated_bank.def" FLOW_CONFIG="$root/flow/config.mk" \
     openroad -exit -no_splash "$root/flow/check_floorplan.tcl" > "$work/rotated_bank.log" 2>&1; then
  echo "rotated_bank: the check passed a rotated bank"
  exit 1
fi
if ! grep -q '^FAIL  bank orientations by row and column 0:R90' "$work/rotated_bank.log"; then
  echo "rotated_bank: the check failed, but not on the orientation"
  exit 1
fi
echo "rotated_bank: refused as it should be"
