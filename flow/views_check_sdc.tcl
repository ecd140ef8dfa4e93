# Delivered constraints against the signed-off ones

lassign $argv view_dir record database
set failed 0

proc content {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  return $data
}

# Read the sign-off record, which holds a SHA-256 of every input it read
# A record older than the database belongs to an earlier layout, and is not
# used.
set hashes {}
set compare 0
if {![file exists $record]} {
  puts "NOT CHECKED sign-off record: none at $record, so the copies are compared with constraints/ alone"
} elseif {[file mtime $record] < [file mtime $database]} {
  puts "NOT CHECKED sign-off record: $record is older than $database, so the copies are compared with constraints/ alone"
} else {
  set compare 1
  set text [content $record]
  foreach {-> name hash} [regexp -all -inline {"(constraints/[^"]+\.sdc)":\s*"([0-9a-f]{64})"} $text] {
    dict set hashes $name $hash
  }
  puts "== sign-off record $record lists [dict size $hashes] constraint files"
}

foreach mode {func shift} {
  set source constraints/twa_top.$mode.sdc
  set copy $view_dir/twa_top.$mode.sdc

  # Compare the copy with the file in constraints/ byte for byte
  if {![file exists $copy]} {
    puts "FAIL sdc $mode: $copy is missing"
    set failed 1
    continue
  }
  if {[content $copy] ne [content $source]} {
    puts "FAIL sdc $mode: $copy differs from $source"
    set failed 1
  } else {
    puts "PASS sdc $mode: $copy is byte-equal to $source ([file size $copy] bytes)"
  }

  # Compare it with the hash that sign-off recorded
  if {!$compare} continue
  if {![dict exists $hashes $source]} {
    puts "FAIL sdc $mode: $record has no hash of $source"
    set failed 1
    continue
  }
  set hash [lindex [exec sha256sum $copy] 0]
  if {$hash ne [dict get $hashes $source]} {
    puts "FAIL sdc $mode: $copy is not the file that sign-off read (SHA-256 $hash, recorded [dict get $hashes $source])"
    set failed 1
  } else {
    puts "PASS sdc $mode: $copy has the SHA-256 that sign-off recorded for $source"
  }
}

if {$failed} {
  puts "constraint check: FAILED"
  exit 1
}
puts "constraint check: all rules pass"
