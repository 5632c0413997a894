#!/bin/bash
# Trial only (run 24): extracts a trial folder's route database at ss and ff with the flow's
# extraction and runs scripts/cone_paths.tcl on it. Usage from the project's root:
#   runs/24-trials/route_timing.sh FOLDER
# FOLDER holds route.odb and kit/ (the run-time SRAM views), as the ECO's build folder does.
set -eu
folder=$(realpath "$1")
for corner in ss ff; do
    FLOW=$folder STAGE=route CORNER=$corner openroad -no_init -exit -threads 4 flow/extract.tcl \
        > "$folder/extract_$corner.log" 2>&1 &
done
wait
mkdir -p "$folder/rt"
ln -sf "$folder/route.odb" "$folder/rt/final.odb"
ln -sf "$folder/route_ss.spef" "$folder/rt/final_ss.spef"
ln -sf "$folder/route_ff.spef" "$folder/rt/final_ff.spef"
ln -sfn "$folder/kit" "$folder/rt/kit"
FLOW=$folder/rt openroad -no_init -exit scripts/cone_paths.tcl > "$folder/cone_paths.txt" 2>&1
grep -E "scaled.*(MET|VIOLATED)" "$folder/cone_paths.txt"
