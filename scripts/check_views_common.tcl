# ==============================================================================
# check_views_common.tcl
# Reporting and message capture of the view read-backs
# ==============================================================================

set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "pass: $message"
}

# Runs a script in the caller's scope and returns what it printed. An error is
# returned as the last line instead of stopping the check.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set log [sta::redirect_string_end]
  puts $log
  if {$status} {
    puts "Error: $result"
    append log "\nError: $result"
  }
  return $log
}

# Warning and error lines of a log, but for those matching an allowed pattern
proc problems {log {allowed {}}} {
  set lines {}
  foreach line [split $log "\n"] {
    if {$allowed ne "" && [regexp $allowed $line]} {
      continue
    }
    if {[regexp -nocase {^\[?(warning|error)} $line]} {
      lappend lines $line
    }
  }
  return $lines
}

proc verdict {name} {
  if {$::failures > 0} {
    puts "$name: $::failures failures"
    exit 1
  }
  puts "$name: all passed"
}
