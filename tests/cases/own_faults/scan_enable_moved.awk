# Move the SE pin of one flop onto the net of its own D pin (-v flop=NAME)
BEGIN {
    for (i = 1; i <= length(flop); i++) {
        c = substr(flop, i, 1)
        name = name ((c == "[" || c == "]") ? "\\" c : c)
    }
    enable = "( " name " SE ) "
    data = "( " name " D ) "
}
index($0, enable) && !taken {
    at = index($0, enable)
    $0 = substr($0, 1, at - 1) substr($0, at + length(enable))
    taken = 1
}
index($0, data) && !given {
    at = index($0, data)
    $0 = substr($0, 1, at - 1) data enable substr($0, at + length(data))
    given = 1
}
{ print }
END { if (!taken || !given) exit 1 }
