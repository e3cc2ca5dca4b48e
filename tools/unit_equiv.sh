#!/usr/bin/env bash
# Unit equivalence against a release

set -u

release=$UNIT_RELEASE
out=$UNIT_DIR
threads=$THREADS
wall=$UNIT_WALL_S

# Put the package ahead of the modules
order_sources() {
    ls "$1"/*_pkg.sv
    ls "$1"/*.sv | grep -v '_pkg\.sv$'
}

# Take the release's sources out of git
rm -rf "$out"
mkdir -p "$out/release"
git archive "$release" rtl | tar -x -C "$out/release" || exit 1
release_rtl=$(order_sources "$out/release/rtl")
current_rtl=$(order_sources "$UNIT_SOURCE_DIR")
echo "unit-equiv: release $(git rev-parse --short "$release") against $UNIT_SOURCE_DIR, results in $out"

# List the modules and their clock inputs
"$SYNTH" ports -o "$out/ports.json" $current_rtl > "$out/ports.log" 2>&1 \
    || { grep -E "ERROR" "$out/ports.log" | head -5; exit 1; }
python3 - "$out/ports.json" > "$out/modules.txt" <<'EOF' || exit 1
import json, sys
modules = json.load(open(sys.argv[1]))["modules"]
for name, module in sorted(modules.items()):
    clocks = [port for port, info in module["ports"].items()
              if info["direction"] == "input" and (port == "clk" or port.endswith("_clk"))]
    print(name, ",".join(clocks) or "-")
EOF

# Tell whether a module is among those asked for
wanted() {
    [ -z "$UNIT_NAMES" ] || [[ " $UNIT_NAMES " == *" $1 "* ]]
}

# Expand the units, one for each set of parameters
: > "$out/units.txt"
while read -r module clocks; do
    if [[ " $UNIT_EXCLUDED " == *" $module "* ]] || ! wanted "$module"; then
        continue
    fi
    sets=$(printf '%s\n' $UNIT_PARAMETER_SETS | sed -n "s/^$module://p")
    if [ -z "$sets" ]; then
        if grep -q -E '^\s*parameter\b' "$UNIT_SOURCE_DIR/$module.sv"; then
            echo "unit-equiv: $module has parameters but no entry in UNIT_PARAMETER_SETS"
            exit 1
        fi
        sets=-
    fi
    for parameters in $sets; do
        echo "$module $parameters $clocks -" >> "$out/units.txt"
    done
done < "$out/modules.txt"

# Add the tops that hold other units as black boxes
for entry in $UNIT_BOXED_TOPS; do
    IFS=: read -r module boxes <<< "$entry"
    if wanted "$module"; then
        clocks=$(awk -v name="$module" '$1 == name {print $2}' "$out/modules.txt")
        echo "$module - $clocks ${boxes:--}" >> "$out/units.txt"
    fi
done
echo "unit-equiv: $(wc -l < "$out/units.txt") units"
test -s "$out/units.txt" || exit 1

# Synthesize one unit from a source list into a folder
synthesize_unit() {
    mkdir -p "$1"
    UNIT_OUT=$1 UNIT_TOP=$module UNIT_RTL="$2" UNIT_LIBS="$SYNTH_LIBS" \
        UNIT_PARAMETERS="$parameter_words" UNIT_BLACKBOXES="$box_words" THREADS=$threads \
        "$SYNTH" tools/unit_synth.tcl > "$1/synth.log" 2>&1
}

# Write the job file for a mode
write_job() {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$module'"
    echo "verilog_design2_top: '$module'"
    echo "liberty_files: [$(printf "'%s', " $EQ_LIBS | sed 's/, $//')]"
    echo "mode: $1"
    if [ "$1" = strict ]; then
        echo "registers: paired"
        echo "polarity: either"
        echo "controls: plain"
    fi
    if [[ "$clocks" == *,* ]]; then
        echo "control_rule: off"
    fi
    echo "golden_x: free"
    echo "coarse_cells: true"
    if [ "$clocks" != - ]; then
        echo "clock: [$(echo "$clocks" | sed "s/[^,]*/'&'/g; s/,/, /g")]"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report-$1.json'"
    echo "log_file: 'eqcheck-$1.log'"
}

# Run the checker in one mode and set the verdict
# A time-out of the checker itself counts as no answer.
check_mode() {
    write_job "$1" > "$job/job-$1.yaml"
    (cd "$(realpath "$job")" && timeout $((wall + 60)) "$EQUIV" --config "job-$1.yaml" > "eqcheck-$1.out" 2>&1)
    case $? in
        0) verdict=equal ;;
        1) verdict=DIFFERENT ;;
        2|124) verdict=undecided ;;
        *) verdict=ERROR ;;
    esac
    claim="$1, registers free"
    [ "$1" = strict ] && claim="strict, registers paired"
    if [ "$verdict" != equal ]; then
        grep -h -m 1 "Verdict" "$job/eqcheck-$1.out" | sed "s/.*Verdict: */unit-equiv:   $1: /" | cut -c1-200
    fi
}

# Keep cell types and counts of a cell report
cell_counts() {
    awk '$NF ~ /_ASAP7_|^fakeram/ {print $NF, $1}' "$1" | sort
}

passed=0
count=0
begin=$(date +%s)
while read -r module parameters clocks boxes; do
    start=$(date +%s)
    count=$((count + 1))
    name=$module
    parameter_words=""
    box_words=""
    [ "$parameters" != - ] && name=$module.${parameters//,/.} && parameter_words=${parameters//,/ }
    [ "$boxes" != - ] && box_words=${boxes//,/ }
    unit=$out/$name
    job=$unit/job
    mkdir -p "$job/in"
    verdict=""
    claim=""

    # Build the release's netlist
    if ! synthesize_unit "$unit/release" "$release_rtl"; then
        verdict=ERROR
        grep -h -m 3 ERROR "$unit/release/synth.log" | sed 's/^/unit-equiv:   /'
    fi

    # Write the reference of the current sources
    ref_options=()
    for word in $parameter_words; do ref_options+=(-G "$word"); done
    for word in $box_words; do ref_options+=(--blackbox "$word"); done
    [ -n "$box_words" ] && ref_options+=(--boxes-by-parameters)
    for word in $EQ_LIBS; do ref_options+=(--lib "$word"); done
    if [ -z "$verdict" ] && ! "$SYNTH" ref --top "$module" "${ref_options[@]}" \
            --findings "$job/findings.txt" -o "$job/in/ref.v" $current_rtl > "$job/ref.log" 2>&1; then
        verdict=ERROR
        grep -h -m 3 ERROR "$job/ref.log" | sed 's/^/unit-equiv:   /'
    fi

    # Prove the netlist equal, register by register where the clocks allow
    # Registers that no name pairs leave the strict mode without an answer,
    # so the settled mode with free registers gets the next try.
    if [ -z "$verdict" ]; then
        cp "$unit/release/net.v" "$job/in/net.v"
        cp -r "$unit/release/stages" "$job/in/stages"
        if [[ "$clocks" != *,* ]]; then
            check_mode strict
        fi
        if [ -z "$verdict" ] || [ "$verdict" = undecided ]; then
            check_mode settled
        fi
    fi

    # Compare the cell reports of both releases where the proof is open
    if [ "$verdict" = undecided ]; then
        claim="cell counts"
        if synthesize_unit "$unit/current" "$current_rtl" \
                && [ -n "$(cell_counts "$unit/release/cells.txt")" ] \
                && cmp -s <(cell_counts "$unit/release/cells.txt") <(cell_counts "$unit/current/cells.txt"); then
            verdict=same-cells
        else
            verdict=DIFFERENT-cells
            diff <(cell_counts "$unit/release/cells.txt") <(cell_counts "$unit/current/cells.txt") \
                | grep '^[<>]' | head -6 | sed 's/^/unit-equiv:   /'
        fi
    fi

    case $verdict in
        equal|same-cells) passed=$((passed + 1)) ;;
    esac
    printf 'unit-equiv: %-26s %-15s %5d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$claim"
done < "$out/units.txt"

echo "unit-equiv: $passed of $count units unchanged in $(( $(date +%s) - begin )) s"
test "$passed" -eq "$count"
