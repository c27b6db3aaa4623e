#!/usr/bin/env bash
# Plant one fault in a copy of a placed engine or its settings, and expect the floorplan check to fail on its item:
# fault.sh FAULT ODB SETTINGS FOLDER
set -euo pipefail

fault=$1
odb=$2
settings=$3
folder=$4
mkdir -p "$folder"

declare -A items=(
  [pin_side]=pins/sides
  [bank_orientation]=macros/banks
  [front_end]=macros/front_end
  [keepout]=keepout
  [unplaced]=placed
  [scan_break]=scan/chains
  [pin_layer]=layers/pins
  [utilization]=utilization/setting
  [scan_setting]=scan/setting
  [stale_pending]=keepout
)
item=${items[$fault]:?unknown fault $fault}

cp "$settings" "$folder/settings"
pending=signoff/pending
case $fault in
  stale_pending)
    # A pending row for an item that passes must fail too
    pending=$folder/pending
    { cat signoff/pending 2>/dev/null; echo "floorplan/engine/keepout  deliberate test row for an item that passes"; } > "$pending"
    faulty=$odb
    ;;
  utilization)
    sed -i "s/^ENGINE_FLOOR_UTILIZATION=.*/ENGINE_FLOOR_UTILIZATION=0.60/" "$folder/settings"
    faulty=$odb
    ;;
  scan_setting)
    sed -i "s/^ENGINE_SCAN_CHAINS=.*/ENGINE_SCAN_CHAINS=3/" "$folder/settings"
    faulty=$odb
    ;;
  *)
    faulty=$folder/faulty.odb
    FAULT=$fault FAULT_IN=$odb FAULT_OUT=$faulty \
      openroad -no_init -no_splash -threads 1 -exit scripts/check/plant_fault.tcl
    ;;
esac

scripts/ci/expect_failure.sh "FAIL $item" \
  env CHECK_LEVEL=engine CHECK_ODB="$faulty" CHECK_SETTINGS="$folder/settings" CHECK_PENDING="$pending" \
  openroad -no_init -no_splash -threads 1 -exit scripts/check/floorplan.tcl
