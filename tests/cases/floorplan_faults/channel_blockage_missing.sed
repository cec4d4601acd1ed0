# target: def
# expect: channels
0,/^ *- PLACEMENT RECT /{/^ *- PLACEMENT RECT /d}
