#!/usr/bin/env bash
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
dest="${1:-build/kit/asap7}"
withdrawn="fakeregfile_128x64"

case "$dest" in
  */asap7) ;;
  *) echo "setup_platform: destination must end in /asap7, got '$dest'" >&2; exit 1 ;;
esac

# FRESH COPY
rm -rf "$dest"
mkdir -p "$dest"
rsync -a --exclude "*${withdrawn}*" "$source_dir/" "$dest/"

# WITHDRAWN SHAPE
# Drop any line that still names the shape, such as a macro list in a flow file.
for file in $(grep -rlI "$withdrawn" "$dest" || true); do
  sed -i "/${withdrawn}/d" "$file"
done

# CHECK
leftover=$( { grep -rl --binary-files=text "$withdrawn" "$dest" || true; \
              find "$dest" -name "*.gz" -exec zgrep -l "$withdrawn" {} + || true; \
              find "$dest" -name "*${withdrawn}*"; } | sort -u )
if [ -n "$leftover" ]; then
  echo "setup_platform: $withdrawn is still in:" >&2
  echo "$leftover" >&2
  exit 1
fi

# REGISTER FILE VIEWS BY CORNER
# The kit has a typical view only, which every corner takes unchanged under a library name of its own, because
# OpenSTA drops a second library of one name when corners share a session. The partition's constraints derate it by 10%.
typical="$dest/lib/NLDM/fakeregfile_64x64.lib"
for corner in SS TT FF; do
  lower=$(echo "$corner" | tr 'A-Z' 'a-z')
  {
    echo "/* Typical tables, used unchanged at the $corner corner and derated by 10% in timing. */"
    sed "s/^library *( *fakeregfile_64x64 *)/library(fakeregfile_64x64_${lower})/" "$typical"
  } > "$dest/lib/NLDM/fakeregfile_64x64_${corner}.lib"
  grep -q "^library(fakeregfile_64x64_${lower})" "$dest/lib/NLDM/fakeregfile_64x64_${corner}.lib"
done

echo "setup_platform: $dest ready, without $withdrawn"
