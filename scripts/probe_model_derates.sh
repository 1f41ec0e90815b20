#!/bin/bash
# Probe (not part of make or sign-off): does write_timing_model apply the SDC's set_timing_derate?
# Writes the slow model of one revision's final database from its model SDC with and without the derates, compares the
# two Liberty files, and runs the model check with the derates taken out of both analyses.
# Usage: scripts/probe_model_derates.sh REVISION WORK_DIR   (REVISION: base, a1 or eco; run after make final/a1/eco)
set -u
revision=${1:?revision}; work=${2:?work folder}
project=$(cd "$(dirname "$0")/.." && pwd)
results=$project/build/flow/results/asap7/wimble_ahc/$revision
vars=$project/build/flow/objects/asap7/wimble_ahc/base/vars.sh
for file in $vars $results/6_final.odb $results/6_final.sdc $results/6_final.spef $results/6_final.v; do
  test -f "$file" || { echo "probe: missing $file"; exit 2; }
done
. "$vars"
rm -rf "$work"; mkdir -p "$work"
sed -e '/^set_driving_cell /d' -e '/^set_clock_uncertainty .*get_pins/d' "$results/6_final.sdc" > "$work/with.sdc"
sed -e '/^set_timing_derate/d' "$work/with.sdc" > "$work/without.sdc"
echo "probe: set_timing_derate lines: $(grep -c '^set_timing_derate' "$work/with.sdc") with, $(grep -c '^set_timing_derate' "$work/without.sdc") without"
for variant in with without; do
  ODB_FILE=$results/6_final.odb SDC_FILE=$work/$variant.sdc SPEF_FILE=$results/6_final.spef VIEWS_CORNER=slow \
    LIBERTY_FILE=$work/model_$variant.lib LEF_FILE= DESIGN_NAME=wimble_ahc OFFSETS_FILE=$work/offsets_$variant.txt \
    openroad -exit -no_init -no_splash -threads 2 -log "$work/write_$variant.log" "$project/flow/views.tcl" > /dev/null 2>&1 \
    && test -s "$work/model_$variant.lib" || { echo "probe: writing the model $variant derates failed"; exit 2; }
done
if diff <(grep -v -i '^ *date' "$work/model_with.lib") <(grep -v -i '^ *date' "$work/model_without.lib") > "$work/lib.diff"; then
  echo "probe: the two models are the same, date lines left out: the derates are not in the model"
else
  echo "probe: the two models differ in $(wc -l < "$work/lib.diff") diff lines"
fi
python3 "$project/scripts/check_views.py" --setup-margin 40 --hold-margin 25 --exempt rst_n apb_presetn --corner slow \
  --liberty "$work/model_with.lib" --odb "$results/6_final.odb" --netlist "$results/6_final.v" \
  --spef "$results/6_final.spef" --sdc "$work/without.sdc" --work "$work/check_without" | tee "$work/check_without.log"
echo "probe: model check without derates exit ${PIPESTATUS[0]}"
