BEGIN {
  if (limit !~ /^[0-9]+$/) {
    print "FAIL hold cells: no bar given"
    no_bar = 1
    exit 1
  }
}

# TABLE
/^Class / {
  tables++
  in_table = 1
  classes = 0
  sum = 0
  print
  next
}

in_table && /^Total / {
  print
  totals++
  in_table = 0
  if (NF == 2 && $2 ~ /^[0-9]+$/) {
    total = $2
  } else {
    unparsed = $0
  }
  next
}

# Class rows end in the cells, the endpoints and the worst slack.
in_table {
  print
  if (NF >= 4 && $(NF - 2) ~ /^[0-9]+$/ && $(NF - 1) ~ /^[0-9]+$/) {
    classes++
    sum += $(NF - 2)
  } else {
    unparsed = $0
  }
}

# VERDICT
END {
  if (no_bar) {
    exit 1
  }
  if (tables != 1) {
    verdict = "FAIL hold cells: " tables + 0 " class tables in the log, not one"
  } else if (totals != 1) {
    verdict = "FAIL hold cells: no Total line after the class table"
  } else if (unparsed != "") {
    verdict = "FAIL hold cells: unparsed line '" unparsed "'"
  } else if (classes == 0 || sum != total) {
    verdict = "FAIL hold cells: the Total line gives " total ", the " classes " classes add up to " sum
  } else if (total > limit) {
    verdict = "FAIL hold cells: " total " in total, " total - limit " above the bar of " limit
  } else {
    verdict = "PASS hold cells: " total " in total, within the bar of " limit
  }
  print verdict
  exit (verdict ~ /^FAIL/)
}
