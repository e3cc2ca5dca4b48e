#!/usr/bin/env bash
# Own checks on bad inputs

set -u
cd "$(dirname "$0")/../.."
out=${NEGATIVE_DIR:-build/negative}
make_command=${NEGATIVE_MAKE:-make}
python=${PYTHON_EXE:-python3}
pnr=${NEGATIVE_PNR:?run this through make own-checks-negative}
release_1_2=${NEGATIVE_RELEASE_1_2:?run this through make own-checks-negative}
read -r -a pnr_env <<< "${NEGATIVE_PNR_ENV:?run this through make own-checks-negative}"
passed=0
failed=0
missed=()
start=$SECONDS

# Load the steps
source tests/negative/helpers.sh

# Run the layout tool with the flow's environment
layout() {
    env "${pnr_env[@]}" "$@"
}

# Make a bad copy of a layout database
fault_copy() {
    layout FAULT=$1 FAULT_SOURCE=$2 FAULT_TARGET=$3 $pnr tests/negative/layout_faults.tcl
}

# Write a file of an earlier commit
commit_file() {
    git show "$1" > "$2"
}

# Run a make target quietly
run_make() {
    $make_command --no-print-directory "$@"
}

# Start from an empty output folder
rm -rf "$out"
mkdir -p "$out"
echo "negative: bad inputs and logs in $out"

# Test the layer and track check
# The GDS copy holds an M8 wire and an M7 wire on a reserved track. Both
# runs take the DEF through a link, so that make sees no layout stage to run.
dir=$out/check_layers
mkdir -p "$dir/good"
ln -s "$(realpath build/gds/lpm.gds)" "$dir/good/lpm.gds"
ln -s "$(realpath build/pnr/final.def)" "$dir/good/final.def"
ln -s "$(realpath build/pnr/final.def)" "$dir/final.def"
good check_layers "$dir/good.log" "^check_layers: pass$" \
    run_make check-layers CHECK_GDS="$dir/good/lpm.gds" CHECK_DEF="$dir/good/final.def"
if make_input check_layers "$dir/input.log" \
        "$python" tests/negative/gds_faults.py --def build/pnr/final.def --out "$dir/lpm.gds" build/gds/lpm.gds; then
    bad check_layers "$dir/bad.log" "lpm.gds: FAIL, shapes above the top layer" \
        run_make check-layers CHECK_GDS="$dir/lpm.gds" CHECK_DEF="$dir/final.def"
    also check_layers "$dir/bad.log" "lpm.gds: FAIL, [0-9]+ shapes within spacing of a reserved track"
fi

# Test the abstract part of the layer check on release 1.2's abstracts
# Those obstruct every reserved M7 track and leave the owned tracks and M1
# to M6 partly open. The committed abstracts are the good inputs. The DEF,
# which gives the tracks and straps, is taken through a link.
for level in lpm lpm36; do
    pnr_dir=build/pnr
    [ $level = lpm36 ] && pnr_dir=build/lpm36/pnr
    dir=$out/check_layers/abstract_$level
    mkdir -p "$dir"
    ln -s "$(realpath $pnr_dir/final.def)" "$dir/final.def"
    good check_layers "$dir/good.log" "^check_layers: pass$" \
        run_make LEVEL=$level check-layers CHECK_ABSTRACT_ONLY=1 CHECK_DEF="$dir/final.def" CHECK_LEF=views/$level.lef
    if make_input check_layers "$dir/input.log" commit_file "$release_1_2:views/$level.lef" "$dir/$level.lef"; then
        bad check_layers "$dir/bad.log" "$level.lef: FAIL, [0-9]+ M7 obstructions on a reserved track" \
            run_make LEVEL=$level check-layers CHECK_ABSTRACT_ONLY=1 CHECK_DEF="$dir/final.def" CHECK_LEF="$dir/$level.lef"
        also check_layers "$dir/bad.log" "$level.lef: FAIL, [0-9]+ of [0-9]+ owned M7 tracks are not obstructed"
        also check_layers "$dir/bad.log" "$level.lef: FAIL, M5 is open outside the pin channels"
    fi
done

# Test the top routing trial on release 1.2's abstracts
# The committed abstracts are the good inputs. On release 1.2's, the router
# crosses off the reserved tracks and below M7, and ends with violations.
for level in lpm lpm36; do
    dir=$out/top_trial/$level
    mkdir -p "$dir"
    good top_trial "$dir/good.log" "^top_trial: PASS$" \
        run_make LEVEL=$level top-trial TRIAL_DIR="$dir/good"
    if make_input top_trial "$dir/input.log" commit_file "$release_1_2:views/$level.lef" "$dir/$level.lef"; then
        bad top_trial "$dir/bad.log" "^top_trial: tracks +FAIL" \
            run_make LEVEL=$level top-trial TRIAL_LEF="$dir/$level.lef" TRIAL_DIR="$dir/bad"
        also top_trial "$dir/bad.log" "^top_trial: layers +FAIL"
        also top_trial "$dir/bad.log" "^top_trial: router +FAIL"
    fi
done

# Test the view check's shift comparison with the SS shift model read at FF
# The good input is the FF check with its own models. The functional
# comparison of the bad run still reads the FF model, so only the shift
# comparison must miss.
dir=$out/view_check
good view_check "$dir/good.log" "^view_check: PASS$" \
    run_make view-check VIEW_CHECK_CORNERS=FF VIEW_CHECK_DIR="$dir/good"
bad view_check "$dir/bad.log" "^compare_port_timing: FF shift: [1-9][0-9]* misses beyond 5.0 ps, FAIL" \
    run_make view-check VIEW_CHECK_CORNERS=FF VIEW_CHECK_DIR="$dir/bad" VIEW_CHECK_SHIFT_MODEL=build/views/lpm_shift_ss.lib
also view_check "$dir/bad.log" "^compare_port_timing: FF: 0 misses beyond 5.0 ps, pass"

# Test the grid share with the M6 straps three times as wide
dir=$out/grid_share
good grid_share "$dir/good.log" "^grid_share: pass$" \
    layout GRID_DB=build/pnr/2_pdn.odb $pnr scripts/grid_share.tcl
if make_input grid_share "$dir/input.log" fault_copy grid_wide build/pnr/2_pdn.odb "$dir/2_pdn.odb"; then
    bad grid_share "$dir/bad.log" "^grid_share: M6 .*limit 25%: FAIL$" \
        layout GRID_DB="$dir/2_pdn.odb" $pnr scripts/grid_share.tcl
fi

# Test the floorplan and scan check with a macro off its edge and with a chain cut
dir=$out/check_floorplan
good check_floorplan "$dir/good.log" "^check_floorplan: pass$" \
    layout CHECK_DB=build/pnr/5_stitch.odb $pnr scripts/check_floorplan.tcl
if make_input check_floorplan "$dir/macro/input.log" \
        fault_copy macro_off_edge build/pnr/5_stitch.odb "$dir/macro/5_stitch.odb"; then
    bad check_floorplan "$dir/macro/bad.log" "^check_floorplan: macro_edges +FAIL .*against neither edge" \
        layout CHECK_DB="$dir/macro/5_stitch.odb" $pnr scripts/check_floorplan.tcl
fi
if make_input check_floorplan "$dir/chain/input.log" \
        fault_copy chain_cut build/pnr/5_stitch.odb "$dir/chain/5_stitch.odb"; then
    bad check_floorplan "$dir/chain/bad.log" "^check_floorplan: scan_chains +FAIL .*is broken after" \
        layout CHECK_DB="$dir/chain/5_stitch.odb" $pnr scripts/check_floorplan.tcl
fi

# Test the scan shift simulation
# The trace of the chains runs first and must catch a cut chain. An inverted
# link passes the trace of its own netlist, so that copy is shifted against
# the chains of the good netlist.
dir=$out/scan_shift
good scan_shift "$dir/good.log" "^scan_shift: PASS$" \
    run_make scan-shift OWN_CHECKS="$dir/good"
if make_input scan_chains "$dir/cut/input.log" "$python" tests/negative/netlist_faults.py scan-cut \
        --register "u_front.u_queue.count[1]" --out "$dir/cut/final.v" build/pnr/final.v; then
    bad scan_chains "$dir/cut/bad.log" "^scan_chains: chain [0-9]+: broken after" \
        run_make scan-shift SCAN_NETLIST="$dir/cut/final.v" OWN_CHECKS="$dir/cut"
fi
if make_input scan_shift "$dir/inverted/input.log" "$python" tests/negative/netlist_faults.py scan-invert \
        --register "u_front.u_queue.count[1]" --out "$dir/inverted/final.v" build/pnr/final.v; then
    bad scan_shift "$dir/inverted/bad.log" "^lpm_scan_tb: chain [0-9]+: [0-9]+ bits checked, [1-9][0-9]* mismatches: FAIL" \
        run_make scan-shift SCAN_NETLIST="$dir/inverted/final.v" SCAN_REFERENCE=build/pnr/final.v \
        OWN_CHECKS="$dir/inverted"
fi

# Test the SLVT share with cells swapped to SLVT up to 30%
dir=$out/vt_share
good vt_share "$dir/good.log" "^vt_share: PASS$" \
    run_make vt-share VT_DATABASE=build/pnr/final.odb OWN_CHECKS="$dir/good"
if make_input vt_share "$dir/input.log" fault_copy slvt_swap build/pnr/final.odb "$dir/final.odb"; then
    bad vt_share "$dir/bad.log" "^vt_share: SLVT .*limit 25%: FAIL$" \
        run_make vt-share VT_DATABASE="$dir/final.odb" OWN_CHECKS="$dir/bad"
fi

# Test the four-state reset check with the reset of the engine's emit_pending removed
dir=$out/xcheck
good xcheck "$dir/good.log" "^xcheck: PASS$" \
    run_make xcheck OWN_CHECKS="$dir/good"
if make_input xcheck "$dir/input.log" "$python" tests/negative/netlist_faults.py reset-drop \
        --register u_engine.emit_pending --out "$dir/final.v" build/pnr/final.v; then
    bad xcheck "$dir/bad.log" \
        "^xcheck: netlist: (bench FAIL .*(req_ready|rsp_valid) is unknown|FAIL, [0-9]+ of [0-9]+ edges after reset saw an unknown)" \
        run_make xcheck XCHECK_NETLIST="$dir/final.v" OWN_CHECKS="$dir/bad"
    also xcheck "$dir/bad.log" "^xcheck: netlist: FAIL in"
    also xcheck "$dir/bad.log" "^xcheck: rtl: pass"
fi

# Test the flavor twins on a netlist that holds a decap cell
# Both simulations write the twins first, so the good input is the xcheck run above.
dir=$out/flavor_twins
also flavor_twins "$out/xcheck/good.log" "^flavor_twins: [0-9]+ LVT and SLVT cells mapped to RVT"
if make_input flavor_twins "$dir/input.log" "$python" tests/negative/netlist_faults.py unmodeled-cell \
        --out "$dir/final.v" build/pnr/final.v; then
    bad flavor_twins "$dir/bad.log" "^flavor_twins: DECAP[0-9a-z]+_ASAP7_75t_L has no RVT model" \
        run_make xcheck XCHECK_NETLIST="$dir/final.v" OWN_CHECKS="$dir"
fi

# Test the clock report
# It gives figures and no verdict. The one stop it has is a clock that it
# cannot trace, which a copy with the clk port cut from its loads shows.
dir=$out/clock_report
good_word=reports good clock_report "$dir/good.log" "^clock_report: func_ss insertion delay" \
    layout CLOCK_STAGE=final $pnr scripts/clock_report.tcl
if make_input clock_report "$dir/input.log" fault_copy clock_open build/pnr/final.odb "$dir/final.odb"; then
    bad_word=stops bad clock_report "$dir/bad.log" "clk drives no cell" \
        layout PNR_DIR="$dir" CLOCK_STAGE=final $pnr scripts/clock_report.tcl
fi

# Test the output driver check
# The good input is lpm36's routed layout. lpm's released layout is the bad
# one, since hold repair left delay cells and far buffers before its outputs.
dir=$out/check_outputs
mkdir -p "$dir"
good check_outputs "$dir/good.log" "^check_outputs: PASS$" \
    run_make LEVEL=lpm36 check-outputs OWN_CHECKS="$dir/good"
bad check_outputs "$dir/bad.log" "^check_outputs: FAIL, [0-9]+ outputs$" \
    run_make LEVEL=lpm36 check-outputs OUTPUTS_DB=build/pnr/final.odb OWN_CHECKS="$dir/bad"

# Test the window count of DRC runs
# The runs are made here: windows of 10 um, each holding an M7 and an M6
# strap, laid on lpm36's grid. The bad runs hold one window twice, a window
# without grid straps, and no window at all.
dir=$out/drc_windows
if make_input drc_windows "$dir/good/input.log" "$python" tests/negative/window_faults.py good --out "$dir/good/drc"; then
    good drc_windows "$dir/good.log" "^drc_windows: together 2 of 1000 windows, 0.2% of the die$" \
        run_make LEVEL=lpm36 drc-windows DRC_RUNS="$dir/good/drc"
fi
if make_input drc_windows "$dir/duplicate/input.log" "$python" tests/negative/window_faults.py duplicate --out "$dir/duplicate/drc"; then
    bad drc_windows "$dir/duplicate.log" "^drc_windows: FAIL, .*: 2 windows fall on 1 grid windows$" \
        run_make LEVEL=lpm36 drc-windows DRC_RUNS="$dir/duplicate/drc"
fi
if make_input drc_windows "$dir/no-grid/input.log" "$python" tests/negative/window_faults.py no-grid --out "$dir/no-grid/drc"; then
    bad drc_windows "$dir/no-grid.log" "^drc_windows: FAIL, .*window0.gds has no top cell or no grid layer$" \
        run_make LEVEL=lpm36 drc-windows DRC_RUNS="$dir/no-grid/drc"
fi
if make_input drc_windows "$dir/empty/input.log" "$python" tests/negative/window_faults.py empty --out "$dir/empty/drc"; then
    bad drc_windows "$dir/empty.log" "^drc_windows: FAIL, no window layouts in " \
        run_make LEVEL=lpm36 drc-windows DRC_RUNS="$dir/empty/drc"
fi

# Report the totals
for name in "${missed[@]+"${missed[@]}"}"; do
    echo "negative: missed $name"
done
echo "negative: took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
