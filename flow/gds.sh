#!/usr/bin/env bash
# streams the final DEF with the kit's cell layouts. the fakeram macros have no layout in the kit,
# so they stay empty cells.
set -euo pipefail
build=$1
platform=$FLOW_HOME/platforms/asap7
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for lef in asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
    fakeram_256x64 fakeregfile_128x64; do
  lefs="$lefs $platform/lef/$lef.lef"
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build"
gds=""
for vt in L R SL; do
  gds="$gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=jorhat_fre -rd in_def="$build/final.def" -rd in_files="$gds" \
  -rd seal_file="" -rd out_file="$build/final.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
