#!/usr/bin/env bash
# View checks on bad inputs

set -u
cd "$(dirname "$0")/../.."
out=${NEGATIVE_DIR:-build/negative/views}
make_command=${NEGATIVE_MAKE:-make}
python=${PYTHON_EXE:-python3}
release=${NEGATIVE_RELEASE:?run this through make views-negative}
passed=0
failed=0
missed=()
start=$SECONDS

# Load the steps
source tests/negative/helpers.sh

# Run a make target quietly
run_make() {
    $make_command --no-print-directory "$@"
}

# Run a report on a changed input, which must pass and list the change
listed() {
    good_word="lists the change" good "$@"
}

# Start from an empty output folder with the released views
rm -rf "$out"
mkdir -p "$out/release"
echo "negative: bad views and logs in $out, made from release commit $release"
for file in lpm.lef lpm_ss.lib lpm_tt.lib lpm_ff.lib; do
    if ! git show "$release:views/$file" > "$out/release/$file"; then
        echo "negative: release commit $release has no views/$file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Test the abstract check on the released abstract itself and on bad copies of it
# The committed abstract is not the good input, since it may differ from the
# release's, which is what the check is for. A moved pin, a changed outline
# or a lost supply pin must fail; a dropped obstruction must be listed.
dir=$out/abstract_check
good abstract_check "$dir/good.log" "^abstract_check: pass$" \
    run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$out/release/lpm.lef" ABSTRACT_DRAWN=
if make_input abstract_check "$dir/moved/input.log" "$python" tests/negative/view_faults.py pin-move \
        --pin clk --step 0.192 --out "$dir/moved/lpm.lef" "$out/release/lpm.lef"; then
    bad abstract_check "$dir/moved/bad.log" "^abstract_check: pin clk: removed M4 " \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$dir/moved/lpm.lef" ABSTRACT_DRAWN=
    also abstract_check "$dir/moved/bad.log" "^abstract_check: pin clk: added M4 "
fi
if make_input abstract_check "$dir/obstruction/input.log" "$python" tests/negative/view_faults.py obstruction-drop \
        --layer M7 --out "$dir/obstruction/lpm.lef" "$out/release/lpm.lef"; then
    listed abstract_check "$dir/obstruction/run.log" "^abstract_check: obstruction: removed M7 " \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$dir/obstruction/lpm.lef" ABSTRACT_DRAWN=
    also abstract_check "$dir/obstruction/run.log" "^abstract_check: obstructions on M7: [0-9]+ changed to [0-9]+ \(listed only\)"
fi
if make_input abstract_check "$dir/size/input.log" "$python" tests/negative/view_faults.py size-change \
        --step 0.054 --out "$dir/size/lpm.lef" "$out/release/lpm.lef"; then
    bad abstract_check "$dir/size/bad.log" "^abstract_check: SIZE .* changed to " \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$dir/size/lpm.lef" ABSTRACT_DRAWN=
fi
if make_input abstract_check "$dir/supply/input.log" "$python" tests/negative/view_faults.py pin-drop \
        --pin VSS --out "$dir/supply/lpm.lef" "$out/release/lpm.lef"; then
    bad abstract_check "$dir/supply/bad.log" "^abstract_check: supply pin VSS missing from the candidate" \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$dir/supply/lpm.lef" ABSTRACT_DRAWN=
fi
if make_input abstract_check "$dir/truncated/input.log" "$python" tests/negative/view_faults.py truncate \
        --lines 20000 --out "$dir/truncated/lpm.lef" "$out/release/lpm.lef"; then
    bad abstract_check "$dir/truncated/bad.log" "^abstract_check: .*unexpected end of file" \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$dir/truncated/lpm.lef" ABSTRACT_DRAWN=
fi
bad abstract_check "$dir/no_release.log" "^abstract_check: release commit 0000000 is not in this clone" \
    run_make abstract-check RELEASE_COMMIT=0000000 ABSTRACT_DRAWN=

# Test the check of the layout's own shapes against the abstract
# The released abstract covers itself; a layout shape where the candidate
# has no obstruction, or a pin drawn elsewhere, must fail.
good abstract_check "$dir/drawn_good.log" "^abstract_check: pass$" \
    run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$out/release/lpm.lef" \
    ABSTRACT_DRAWN="$out/release/lpm.lef"
also abstract_check "$dir/drawn_good.log" "^abstract_check: drawn M7: [0-9]+ shapes, 0 pieces"
if [ -f "$dir/obstruction/lpm.lef" ]; then
    bad abstract_check "$dir/drawn_outside.log" "^abstract_check: drawn: M7 outside the obstructions at " \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$dir/obstruction/lpm.lef" \
        ABSTRACT_DRAWN="$out/release/lpm.lef"
fi
if [ -f "$dir/moved/lpm.lef" ]; then
    bad abstract_check "$dir/drawn_pin.log" "^abstract_check: drawn: pin clk: (removed|added) M4 " \
        run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$out/release/lpm.lef" \
        ABSTRACT_DRAWN="$dir/moved/lpm.lef"
fi
bad abstract_check "$dir/drawn_missing.log" "^abstract_check: $dir/none.lef is missing" \
    run_make abstract-check RELEASE_COMMIT="$release" ABSTRACT_LEF="$out/release/lpm.lef" \
    ABSTRACT_DRAWN="$dir/none.lef"

# Test the arc comparison on the released models against themselves and on changed copies
# A change of 2 ps must be listed and one of 0.9 ps must not, since the threshold is 1 ps.
dir=$out/arc_compare
good_word="lists no change" good arc_compare "$dir/same.log" \
    "^arc_compare: SS: .* 0 changed by more than 1 ps, 0 pins, arcs or tables in one file only, 0 capacitance" \
    run_make arc-compare RELEASE_COMMIT="$release" ARC_MODEL_DIR="$out/release" ARC_TABLE="$dir/same.rst"
also arc_compare "$dir/same.log" "^arc_compare: FF: .* 0 changed by more than 1 ps, 0 pins, arcs"
for step in 2 0.9; do
    mkdir -p "$dir/shift_$step"
    cp "$out/release/lpm_tt.lib" "$out/release/lpm_ff.lib" "$dir/shift_$step/"
    make_input arc_compare "$dir/shift_$step/input.log" "$python" tests/negative/view_faults.py value-shift \
        --pin req_ready --table cell_rise --step "$step" --out "$dir/shift_$step/lpm_ss.lib" "$out/release/lpm_ss.lib"
done
if [ -f "$dir/shift_2/lpm_ss.lib" ]; then
    listed arc_compare "$dir/shift_2/run.log" "^arc_compare: SS: clk to req_ready rising_edge .*cell_rise \(delay\) \+2\.00 ps" \
        run_make arc-compare RELEASE_COMMIT="$release" ARC_MODEL_DIR="$dir/shift_2" ARC_TABLE="$dir/shift_2/table.rst"
    also arc_compare "$dir/shift_2/run.log" "^arc_compare: SS: .* 1 changed by more than 1 ps"
    also arc_compare "$dir/shift_2/table.rst" "^SS +req_ready +clk +rising_edge .*cell_rise +\+2\.00$"
fi
if [ -f "$dir/shift_0.9/lpm_ss.lib" ]; then
    good_word="lists no change" good arc_compare "$dir/shift_0.9/run.log" "^arc_compare: SS: .* 0 changed by more than 1 ps" \
        run_make arc-compare RELEASE_COMMIT="$release" ARC_MODEL_DIR="$dir/shift_0.9" ARC_TABLE="$dir/shift_0.9/table.rst"
fi
if make_input arc_compare "$dir/truncated/input.log" "$python" tests/negative/view_faults.py truncate \
        --lines 3000 --out "$dir/truncated/lpm_ss.lib" "$out/release/lpm_ss.lib"; then
    cp "$out/release/lpm_tt.lib" "$out/release/lpm_ff.lib" "$dir/truncated/"
    bad arc_compare "$dir/truncated/bad.log" "^arc_compare: FAIL, a model could not be read" \
        run_make arc-compare RELEASE_COMMIT="$release" ARC_MODEL_DIR="$dir/truncated" ARC_TABLE="$dir/truncated/table.rst"
    also arc_compare "$dir/truncated/bad.log" "^arc_compare: SS: .*unexpected end of file"
fi
bad arc_compare "$dir/no_release.log" "^arc_compare: release commit 0000000 is not in this clone" \
    run_make arc-compare RELEASE_COMMIT=0000000 ARC_TABLE="$dir/no_release.rst"

# Report the totals
for name in "${missed[@]+"${missed[@]}"}"; do
    echo "negative: missed $name"
done
echo "negative: took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
