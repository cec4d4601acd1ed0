# Shared steps of the fault scripts
# The sourcing script sets label and work, and counts in passed and failed.

limit=${OWN_TIMEOUT:-3600}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
source tests/fault_verdict.sh

# Take the tool commands from the make include when they are not set
for tool in PNR SIM; do
    if [ -z "${!tool:-}" ]; then
        export "$tool=$(make -s --no-print-directory --eval "print-%: ; @echo \$(\$*)" "print-$tool")"
    fi
done

stop() {
    echo "$label: FAIL $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# Run one check on unbroken inputs, keeping its output for the cases
run_clean() {
    local name=$1
    shift
    echo "$label: unbroken $name"
    timeout "$limit" "$@" > "$work/clean_$name.out" 2>&1
    echo "$label: unbroken $name gave exit $?"
}

# Run one check on a broken input and expect it to fail with the message,
# which the unbroken run must not give
run_case() {
    local name=$1 clean=$2 message=$3
    shift 3
    echo "$label: $name"
    timeout "$limit" "$@" > "$work/$name.out" 2>&1
    fault_verdict "$name" $? "$work/$name.out" "$work/clean_$clean.out" "$message"
}
