# Clear the part of the first clock cell
BEGIN { FS = OFS = "," }
$1 == "cell" && !done { $2 = ""; done = 1 }
{ print }
