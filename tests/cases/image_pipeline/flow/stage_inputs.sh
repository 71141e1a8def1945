#!/bin/bash
# Copies the block's sources and settings into a run folder, touching only files whose content changed,
# so that the flow's date checks never see a fresh checkout as a change. A change of sources or
# constraints clears the whole run; a change of flow settings clears it from the floorplan on.
set -euo pipefail
case_dir=$1
work=$2
nickname=$3

mkdir -p "$work/inputs"
rsync -rc --delete "$case_dir/rtl" "$case_dir/constraints" "$case_dir/flow" "$work/inputs/"

cd "$work"
synth_digest=$(cd inputs && sha256sum rtl/* constraints/* | sha256sum | cut -d' ' -f1)
flow_digest=$(cd inputs && sha256sum flow/* | sha256sum | cut -d' ' -f1)

if [ "$(cat synth.digest 2>/dev/null)" != "$synth_digest" ]; then
  echo "sources changed: clearing $work"
  rm -rf results logs reports objects
  rm -f flow.digest
elif [ "$(cat flow.digest 2>/dev/null)" != "$flow_digest" ]; then
  echo "flow settings changed: clearing $work from the floorplan on"
  for folder in results logs reports; do
    rm -rf "$folder/asap7/$nickname/base/"[2-6]_* "$folder/asap7/$nickname/base/"*.rpt
  done
fi
echo "$synth_digest" > synth.digest
echo "$flow_digest" > flow.digest
