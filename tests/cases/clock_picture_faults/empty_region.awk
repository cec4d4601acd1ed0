# Drop every row of the ingress region
BEGIN { FS = OFS = "," }
$2 != "ingress" { print }
