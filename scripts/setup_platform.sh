#!/usr/bin/env bash
# ==============================================================
# setup_platform.sh  Run-time ASAP7 platform for the prach flow
# ==============================================================

# Usage: scripts/setup_platform.sh OUTPUT_DIR

set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
output_dir="${1:?usage: setup_platform.sh OUTPUT_DIR}"
withdrawn="fakeram_256x128"

[ -f "$source_dir/config.mk" ] || { echo "setup_platform: no ASAP7 platform in $source_dir" >&2; exit 1; }

# Fresh copy without the withdrawn shape
staging="$output_dir.partial"
rm -rf "$staging"
mkdir -p "$staging"

(cd "$source_dir" && find . -type f ! -name "$withdrawn.*" -print0) |
  while IFS= read -r -d '' file; do
    mkdir -p "$staging/$(dirname "$file")"
    cp -p "$source_dir/$file" "$staging/$file"
  done

# KLayout technology paths
# The installed file names its LEF and layer properties relative to the
# flow's own directory, so a KLayout started anywhere else streams a GDS
# without vias and warns only.
lyt="$staging/KLayout/asap7.lyt"
sed -i \
  -e "s|<base-path>.*</base-path>|<base-path>$(realpath -m "$output_dir")/KLayout</base-path>|" \
  -e "s|<original-base-path>.*</original-base-path>|<original-base-path>$(realpath -m "$output_dir")/KLayout</original-base-path>|" \
  -e "s|<lef-files>.*</lef-files>|<lef-files>$(realpath -m "$output_dir")/lef/asap7_tech_1x_201209.lef</lef-files>|" \
  "$lyt"

# M8 and M9 resistance
# The platform gives the two top layers no resistance, which stops the
# flow's drop analysis (PSM-0021) once the grid has straps there. The
# values are the extraction rules' sheet figures.
cat >>"$staging/setRC.tcl" <<'EOF'

# Top supply layers, from the extraction rules
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.0E-10
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.0E-10
EOF

# Nothing of the withdrawn shape may remain
if find "$staging" -name "$withdrawn.*" | grep -q .; then
  echo "setup_platform: $withdrawn files remain in $staging" >&2
  exit 1
fi

rm -rf "$output_dir"
mv "$staging" "$output_dir"
echo "setup_platform: $output_dir built from $source_dir without $withdrawn"
