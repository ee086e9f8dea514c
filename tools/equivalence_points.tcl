package require json

lassign $argv job_dir

if {![file exists $job_dir/report.json]} {
  puts stderr "equivalence_points: no report in $job_dir"
  exit 1
}
set file [open $job_dir/report.json]
set report [json::json2dict [read $file]]
close $file

# GOLDEN REGISTER NAMES
# The reference names a register by its word cell, such as _2984_[3], so the
# net at the cell's Q pin gives the source name.
set file [open $job_dir/in/ref.v]
set reference [read $file]
close $file
set source_names [dict create]
set width 1
set cell {}
foreach line [split $reference "\n"] {
  if {[regexp {^\s*\.WIDTH\(32'd(\d+)\)} $line -> number]} {
    set width $number
  } elseif {[regexp {^\s*\) (_\d+_) \($} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*\.Q\(\\?(\S+)\s*\)$} $line -> net]} {
    dict set source_names $cell [list $width $net]
    set cell {}
    set width 1
  } elseif {[regexp {^\s*\);$} $line]} {
    set cell {}
    set width 1
  }
}

proc source_name {register} {
  global source_names
  if {![regexp {^(_\d+_)\[(\d+)\]$} $register -> cell bit] || ![dict exists $source_names $cell]} {
    return $register
  }
  lassign [dict get $source_names $cell] width net
  if {$width == 1} {
    return $net
  }
  return "$net\[$bit\]"
}

# The flop's mapping suffix, such as $_DFF_PN0_, goes, so that a point keeps its
# name when the register loses its reset.
proc point_name {point} {
  regsub {\$_[A-Z0-9_]+(?=:)} $point {} point
  return $point
}

# VERDICT
switch -- [dict get $report verdict] {
  EQUIVALENT {set verdict equal}
  NOT-EQUIVALENT {set verdict different}
  default {set verdict none}
}
puts "verdict $verdict"

# A job that ran out of its wall, steps or memory budget has no verdict.
if {[dict exists $report budget] && [dict get $report budget] ne "null"} {
  puts stderr "equivalence_points: the job ran out of its [dict get $report budget] budget: [dict get $report why]"
  exit 1
}

# Exit code 2 marks a job that a second run of the same job can complete: one
# that ended INCONCLUSIVE, with neither a proof nor a witness, and one whose
# diagnosis did not finish. The checker's search for a witness is not the same
# from run to run, so a deep difference can go unseen in one run.
if {[dict get $report verdict] eq "INCONCLUSIVE"} {
  puts stderr "equivalence_points: the job ended without a verdict: [dict get $report why]"
  exit 2
}
if {![dict exists $report diagnosis]} {
  if {$verdict eq "different"} {
    puts stderr "equivalence_points: the job found a difference, but its report has no diagnosis: [dict get $report why]"
    exit 2
  }
  puts "named 0 of 0"
  exit 0
}
set diagnosis [dict get $report diagnosis]

# POINTS THAT DIFFER
set points {}
foreach failing [dict get $diagnosis failing] {
  if {[dict exists $failing candidate] && [dict get $failing candidate] ne ""} {
    lappend points [point_name [dict get $failing candidate]]
  } else {
    lappend points "golden [dict get $failing golden]"
  }
}
puts "named [llength $points] of [dict get $diagnosis failing_found]"
foreach point [lsort -dictionary -unique $points] {
  puts "differs $point"
}

# POINTS LEFT OPEN
puts "undecided [dict get $diagnosis undecided]"
puts "open [llength [dict get $diagnosis open]]"
set uncompared 0
foreach note [dict get $diagnosis notes] {
  if {[regexp {^(\d+) points rest on registers without partner} $note -> count]} {
    set uncompared $count
  } else {
    puts stderr "equivalence_points: note not understood: $note"
    exit 1
  }
}
puts "not_compared $uncompared"

set unpaired {}
foreach register [dict get $diagnosis unmatched] {
  if {[dict get $register cause] ne "dead"} {
    lappend unpaired "[dict get $register design] [source_name [dict get $register register]]"
  }
}
foreach register [lsort -dictionary $unpaired] {
  puts "unpaired $register"
}

# The diagnosis decides the points that the search left open within about
# three seconds of wall time, whatever the job's budget, and a loaded machine
# can leave all of them undecided.
set undecided [dict get $diagnosis undecided]
if {$undecided > 0} {
  puts stderr "equivalence_points: the diagnosis left $undecided points undecided: it decides them within about 3 s of wall time, which other work on the machine can use up"
  exit 2
}
