# Fault case verdict

# Judge a run on a broken input: it must fail with the message, which the
# run on the unbroken input must not give. The caller sets label, passed and
# failed.
fault_verdict() {
    local name=$1 status=$2 out=$3 clean=$4 message=$5
    if [ "$status" -ne 0 ] && grep -qF -- "$message" "$out" && ! grep -qF -- "$message" "$clean"; then
        grep -F -- "$message" "$out" | head -3 | sed 's/^/    /'
        echo "$label: $name fails, as it should"
        passed=$((passed + 1))
    else
        echo "$label: $name gave exit $status, expected a failure with '$message'"
        tail -20 "$out" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}
