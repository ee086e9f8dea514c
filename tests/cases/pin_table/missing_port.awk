BEGIN { FS = OFS = "\t" }
$1 != "hop_valid"
