#!/usr/bin/env bash
# Stand-in simulator for the directed runs' fault cases

case ${1:-} in
    truncated)
        echo "bench: test boundary, seed 1, clk_core period 0.833 ns"
        echo "bench: boundary: host 0 lost 1 cycles at 560 bytes"
        echo "FIGURE lost_cycles_h0 1"
        ;;
    garbled)
        echo "FIGURE lost_cycles_h0 one"
        echo "BENCH PASS"
        ;;
    missing-host)
        for host in 0 1 2; do echo "FIGURE lost_cycles_h$host 0"; done
        echo "BENCH PASS"
        ;;
    other-failure)
        for host in 0 1 2 3; do echo "FIGURE lost_cycles_h$host 0"; done
        echo "BENCH FAIL host 0 complete write for function 3, length 560, 35 payload beats, started cycle 700, matches no admitted copy (cycle 740, 616.5)"
        ;;
    *)
        echo "stand-in simulator: unknown case '${1:-}'"
        exit 2
        ;;
esac
