#!/usr/bin/env bash
# A setting written below a comment inside a config section must change the
# text that the section's stage hash reads, at every stage of both levels.
# MAKEFILE selects the Makefile under test.
set -u
cd "$(dirname "$0")/.."
makefile=${MAKEFILE:-Makefile}
work=build/stage_hash
failed=0

for level in mlse_tile mlse_top; do
  rm -rf "$work/$level"
  mkdir -p "$work/$level"
  headings=$(sed -n 's/^# \(design\|tile views\|synthesis\|timing corners\|floorplan\|placement\|clock tree\|routing\)$/\1/p' \
    "flow/$level/config.mk")
  if [ -z "$headings" ]; then
    echo "FAIL $level: no section headings in flow/$level/config.mk"
    exit 1
  fi
  while read -r heading; do
    cp "flow/$level/config.mk" "$work/$level/config.mk"
    before=$(make -s --no-print-directory -f "$makefile" config-section \
      SECTION_LEVEL="../$work/$level" SECTION="$heading" | sha256sum)

    # a comment and a setting at the end of the section
    awk -v heading="# $heading" '
      /^# (design|tile views|synthesis|timing corners|floorplan|placement|clock tree|routing)$/ {
        if (inside) { print "# probe\nexport STAGE_HASH_PROBE = 1\n"; done = 1 }
        inside = ($0 == heading)
      }
      { print }
      END { if (inside && !done) print "# probe\nexport STAGE_HASH_PROBE = 1" }
    ' "flow/$level/config.mk" > "$work/$level/config.mk"
    after=$(make -s --no-print-directory -f "$makefile" config-section \
      SECTION_LEVEL="../$work/$level" SECTION="$heading" | sha256sum)

    if [ "$before" = "$after" ]; then
      echo "FAIL $level, $heading: a setting below a comment leaves the stage hash unchanged"
      failed=1
    else
      echo "pass $level, $heading"
    fi
  done <<< "$headings"
done
exit $failed
