#!/usr/bin/env bash
# ==============================================================================
#  check.sh  Checks of every landing, with a closing count
# ==============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

export BUILD="${BUILD:-build}"
export SYNTH_THREADS="${SYNTH_THREADS:-6}"
logs="$BUILD/ci"
mkdir -p "$logs"

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

passed=0
failed=0
skipped=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -40 "$logs/$name.log"
  fi
}

skip() {
  skipped=$((skipped + 1))
  echo "SKIP $1: $2"
}

# Own scripts, on good and bad inputs, and the RTL lint
step scripts make check-scripts
step lint make lint

# Design description, bench and coverage of every level
for level in mlse_slice mlse_window mlse_group; do
  step "design-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage --out "$BUILD/signoff-ci/design-$level"
done

# Bench of every level at the layout grade's period. The 900 MHz
# descriptions differ from the 800 MHz ones in their periods alone, which
# check-scripts holds (design_grade.py --check).
for level in mlse_slice mlse_window mlse_group; do
  step "design-${level}_1000mhz" signoff run "signoff/${level}_1000mhz.toml" --only lock,design,bench --out "$BUILD/signoff-ci/design-${level}_1000mhz"
done

# Mutants of every level, and the faults planted in the top's own modules
for level in mlse_group mlse_window mlse_slice; do
  step "mutants-$level" signoff run "signoff/$level.toml" --only mutants --out "$BUILD/signoff-ci/mutants-$level"
done
step faults-mlse_slice signoff run signoff/mlse_slice.toml --only faults --out "$BUILD/signoff-ci/faults-mlse_slice"

# Four-state reset check, with its bad case
step reset-check make reset-check
step reset-check-bad make reset-check-bad
step scan-shift-bad make scan-shift-bad
step clock-skew-case make clock-skew-case

# Synthesis of every level, with the cell counts and the SLVT share
step synth make synth

# Layout of the group through global placement, and its equivalence
if [ -f tools/layout.mk ]; then
  step place-group make place-group
  step equiv-group make equiv-group
  step floorplan-check make check-floorplan-group
  step floorplan-case make check-floorplan-case
  step revision-case make check-revision-case
  step scan-shift-group make scan-shift LEVEL=mlse_group
else
  skip place-group "the layout flow is not in the repository yet"
  step equiv-group-synth make equiv-group-synth
fi

# Synthesized window former and top against their RTL
step equiv-window-synth make equiv-window-synth
step equiv-top-synth make equiv-top-synth

# Constraints of every level at every grade
for grade in 1000mhz 900mhz 800mhz; do
  for level in mlse_group mlse_window mlse_slice; do
    step "early-$level-$grade" make "signoff-early-$level" CHECK_GRADE=$grade
  done
done

echo "ci: $passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]
