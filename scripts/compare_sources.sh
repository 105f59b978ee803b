#!/bin/bash
# ============================================================================
# compare_sources.sh
# Committed bump feed points against the floorplan's
# ============================================================================
set -u

written=$1
committed=$2

for file in "$written" "$committed"; do
  if [ ! -s "$file" ]; then
    echo "sources: FAIL ($file is missing or empty)"
    exit 1
  fi
done

# Both files must hold feed points of both rails
for rail in VDD VSS; do
  if ! grep -q "^sources\.$rail = \[" "$committed"; then
    echo "sources: FAIL ($committed has no $rail list)"
    exit 1
  fi
done

if ! diff -u "$committed" "$written" > /dev/null; then
  echo "sources: FAIL ($committed differs from $written; make top-sources-update copies the new points)"
  diff -u "$committed" "$written" | head -20
  exit 1
fi

points=$(grep -c '\["M9",' "$committed")
echo "sources: PASS ($committed, $points feed points)"
