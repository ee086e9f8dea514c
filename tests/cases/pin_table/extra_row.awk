BEGIN { FS = OFS = "\t" }
{ print }
$1 == "hop_valid" { $1 = "hop_spare"; print }
