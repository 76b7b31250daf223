#!/bin/sh
# ============================================================================
# placement_png.sh : small PNG of a nextpnr placement picture
# ============================================================================

set -eu

if [ $# -ne 2 ]; then
  echo "usage: placement_png.sh PLACED_SVG OUTPUT_PNG" >&2
  exit 2
fi

svg=$1
png=$2

if [ ! -s "$svg" ]; then
  echo "placement_png: $svg is missing or empty, run the pnr target first" >&2
  exit 1
fi

if ! command -v rsvg-convert >/dev/null 2>&1; then
  echo "placement_png: rsvg-convert not found (Debian package librsvg2-bin)" >&2
  exit 1
fi

# nextpnr draws every bel, the free ones unfilled. Only the used ones are
# kept, and their outline is widened so that they stay visible at 1000 px.
grep -v 'fill="none"' "$svg" \
  | sed '2a <style>rect { stroke-width: 14; }</style>' \
  | rsvg-convert --width 1000 --keep-aspect-ratio --background-color white --format png \
      --output "$png.tmp"
mv -f "$png.tmp" "$png"
echo "placement_png: wrote $png"
