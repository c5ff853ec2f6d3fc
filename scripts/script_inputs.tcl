# ==============================================================================
# script_inputs.tcl : failure and input procedures of the own scripts
# ==============================================================================

# The sourcing script sets script_name first, for its messages.
proc fail {message} {
  puts stderr "$::script_name: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  return $files
}
