#!/usr/bin/env bash
# ------------------------------------------------------------------
# stream.sh  GDS of the final DEF merged with the cells' GDS
# ------------------------------------------------------------------
# Usage: flow/stream.sh STAGE_DIR. The fakerams have no GDS and stay
# empty cells.
set -euo pipefail

stage_dir=$1
platform_dir=$FLOW_HOME/platforms/asap7

# The technology file names the LEFs relative to the DEF's folder, so it
# is written into the stage folder beside the DEF.
cp "$platform_dir/lef/asap7_tech_1x_201209.lef" "$stage_dir/tech.lef"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform_dir/KLayout/asap7.lyt" \
    --output "$stage_dir/brx.lyt" \
    --lef-files "$stage_dir/tech.lef" \
        "$platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform_dir/lef/fakeram7_256x256.lef" \
        "$platform_dir/lef/fakeram7_64x256.lef" \
        "$platform_dir/lef/fakeram_256x128.lef" \
    --reference-dir "$stage_dir"

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name=brx \
    -rd in_def="$stage_dir/brx.def" \
    -rd in_files="$platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file="$stage_dir/brx.gds" \
    -rd tech_file="$stage_dir/brx.lyt" \
    -rd layer_map= \
    -r "$FLOW_HOME/util/def2stream.py"
