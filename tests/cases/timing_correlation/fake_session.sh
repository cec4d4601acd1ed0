#!/usr/bin/env bash
# Stand-in for a timing session: prints the session text of its corner and
# extraction from FAKE_SESSIONS, and exits with FAKE_EXIT
case "$GROUP_SPEF" in
    */parasitics/*) source=signoff ;;
    *) source=flow ;;
esac
cat "$FAKE_SESSIONS/${source}_$GROUP_CORNER.txt" || exit 2
exit "${FAKE_EXIT:-0}"
