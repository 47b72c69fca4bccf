#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn 256x128 SRAM
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
kit_dir=${1:-$root/build/kit/asap7}
withdrawn=fakeram_256x128
stamp=$kit_dir/.source.sha256

# Fingerprint of the source
# The copy is redone only when a file's content (or this script) changes, so
# touched dates alone never trigger it.
fingerprint=$(
  {
    (cd "$source_dir" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
    sha256sum < "${BASH_SOURCE[0]}"
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamp && $(cat "$stamp") == "$fingerprint" ]]; then
  echo "kit: $kit_dir is up to date"
  exit 0
fi

# Copy without the withdrawn views
staging=$kit_dir.staging
rm -rf "$staging"
mkdir -p "$(dirname "$kit_dir")"
rsync -a --exclude "*${withdrawn}*" "$source_dir/" "$staging/"

# Drop every line that still names the macro, in settings and lists
mapfile -d '' -t mentions < <(grep -rlI --null "$withdrawn" "$staging" || true)
for file in "${mentions[@]}"; do
  sed -i "/${withdrawn}/d" "$file"
  echo "kit: removed references to $withdrawn from ${file#$staging/}"
done

if grep -rlI "$withdrawn" "$staging" || find "$staging" -name "*${withdrawn}*" | grep -q .; then
  echo "kit: $withdrawn is still present in the copy" >&2
  exit 1
fi

echo "$fingerprint" > "$staging/.source.sha256"
rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
echo "kit: copied $source_dir to $kit_dir without $withdrawn"
