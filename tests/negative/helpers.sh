# Steps of the negative runs

# Count one outcome
score() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        missed+=("$2")
    fi
}

# Make a bad input, which must succeed
make_input() {
    local name=$1 log=$2
    shift 2
    mkdir -p "$(dirname "$log")"
    if "$@" > "$log" 2>&1; then
        grep -h -E "^[a-z_]+: " "$log" | sed "s/^/negative: $name: /"
        return 0
    fi
    echo "negative: $name: the bad input could not be made, see $log"
    tail -n 5 "$log" | sed 's/^/    /'
    score fail "$name input"
    return 1
}

# Run a check into its log, and keep its exit status and first matching line
run_logged() {
    local log=$1 pattern=$2
    shift 2
    mkdir -p "$(dirname "$log")"
    "$@" > "$log" 2>&1
    run_status=$?
    run_line=$(grep -h -m 1 -E "$pattern" "$log")
}

# Run a check on its good input, which must pass and print the given line
# The words of the message can be set in good_word and bad_word.
good() {
    local name=$1 log=$2 pattern=$3
    shift 3
    run_logged "$log" "$pattern" "$@"
    if [ $run_status -eq 0 ] && [ -n "$run_line" ]; then
        echo "negative: $name: good input ${good_word:-passes}: $run_line"
        score pass
    else
        echo "negative: $name: good input FAILS (exit $run_status), see $log"
        tail -n 5 "$log" | sed 's/^/    /'
        score fail "$name good"
    fi
}

# Run a check on a bad input, which must fail with the given line
bad() {
    local name=$1 log=$2 pattern=$3
    shift 3
    run_logged "$log" "$pattern" "$@"
    if [ $run_status -ne 0 ] && [ -n "$run_line" ]; then
        echo "negative: $name: bad input ${bad_word:-fails} (exit $run_status): $run_line"
        score pass
    elif [ $run_status -eq 0 ]; then
        echo "negative: $name: bad input PASSES, see $log"
        score fail "$name bad"
    else
        echo "negative: $name: bad input fails (exit $run_status) without the line /$pattern/, see $log"
        tail -n 5 "$log" | sed 's/^/    /'
        score fail "$name bad"
    fi
}

# Look for a further line in a log already judged
also() {
    local name=$1 log=$2 pattern=$3
    local line
    line=$(grep -h -m 1 -E "$pattern" "$log")
    if [ -n "$line" ]; then
        echo "negative: $name: also: $line"
        score pass
    else
        echo "negative: $name: no line /$pattern/ in $log"
        score fail "$name line"
    fi
}
