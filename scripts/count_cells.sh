#!/usr/bin/env bash
# ============================================================================
# count_cells.sh : ASAP7 cell count of each unit at synthesis
# ============================================================================
# Maps every module on its own (hierarchy kept) at the slow corner with the
# flow's Vt list, and prints the cells of one instance of each unit. The flat
# flow netlist differs a little, because flattening merges logic across units.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/count_cells}
mkdir -p "$out/lib"

# ---- liberty, uncompressed -------------------------------------------------
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  long=$(case $vt in L) echo LVT;; R) echo RVT;; SL) echo SLVT;; esac)
  for group in AO INVBUF OA SIMPLE; do
    file=$(ls $nldm/asap7sc7p5t_${group}_${long}_SS_nldm_2*.lib.gz | head -1)
    zcat "$file" > "$out/lib/${group}_${long}.lib"
    libs+=("$out/lib/${group}_${long}.lib")
  done
  cp $nldm/asap7sc7p5t_SEQ_${long}_SS_nldm_220123.lib "$out/lib/SEQ_${long}.lib"
  libs+=("$out/lib/SEQ_${long}.lib")
done

# ---- synthesis script ------------------------------------------------------
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
{
  for macro in fakeram_256x128 fakeram_256x64 fakeram7_64x28; do
    echo "read_liberty -lib $nldm/$macro.lib"
  done
  for lib in "${libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang $rtl --top geo_assembler --keep-hierarchy"
  echo "hierarchy -top geo_assembler"
  echo "synth -top geo_assembler -noabc"
  echo "dfflibmap -liberty $out/lib/SEQ_LVT.lib -dont_use *DFFHQx4*"
  echo "abc -D 941 $(printf -- '-liberty %s ' "${libs[@]}") -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"
  echo "opt_clean"
  echo "tee -o $out/stat.txt stat"
} > "$out/count.ys"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/count.ys" > /dev/null

# ---- cells per unit ----------------------------------------------------------
python3 scripts/count_cells.py "$out/stat.txt"
