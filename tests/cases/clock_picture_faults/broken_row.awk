# Put a word in place of the first sink's x
BEGIN { FS = OFS = "," }
$1 == "sink" && !done { $5 = "left"; done = 1 }
{ print }
