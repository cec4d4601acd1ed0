# Move the first sink to a part that has no colour
BEGIN { FS = OFS = "," }
$1 == "sink" && !done { $2 = "host4"; done = 1 }
{ print }
