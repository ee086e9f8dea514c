BEGIN { FS = OFS = "\t" }
$1 == "hop_valid" { $8 -= 1; $10 += 1 }
{ print }
