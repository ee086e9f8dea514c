BEGIN { FS = OFS = "\t" }
$1 == "hop_ready" { print $1, $2, $4, $5, $6, $7, $8, $9, $10, $11; next }
{ print }
