#!/usr/bin/env bash
# Stand-in simulator for the sweep's fault cases

case ${1:-} in
    crash)
        echo "bench: test random, seed 1, clk_core period 0.833 ns"
        kill -KILL $$
        ;;
    exit)
        echo "bench: test random, seed 1, clk_core period 0.833 ns"
        exit 3
        ;;
    silent)
        exit 0
        ;;
    remove-log)
        rm -f "$(readlink /proc/$$/fd/1)"
        exit 0
        ;;
    no-pass)
        echo "bench: test random, seed 1, clk_core period 0.833 ns"
        echo "bench: random: checking counters of every ring"
        ;;
    pass-not-last)
        echo "BENCH PASS"
        echo "bench: random done after 29066 cycles, writes 312 285 299 277"
        ;;
    fail-then-pass)
        echo "BENCH FAIL host 0 sent no beat in 1 cycles from cycle 6045 while backlogged with tready high (cycle 6054, 5042249)"
        echo "BENCH PASS"
        ;;
    *)
        echo "stand-in simulator: unknown case '${1:-}'"
        exit 2
        ;;
esac
