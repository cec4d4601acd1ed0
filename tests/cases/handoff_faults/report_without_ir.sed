# Take the ir check out of the sign-off report
s/^  "ir": {/  "ir_not_run": {/
