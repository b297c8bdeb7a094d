# Procedures shared by the project's checks

# Stop the check with its verdict line
# Each check sets check_name (the prefix of its lines) and check_title
# (the words of its verdict line) before it sources this file.
proc check_fail {message} {
  puts "$::check_name: $message"
  puts "[string toupper $::check_title] FAIL"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path]} {
    check_fail "no $what at $path"
  }
  return $path
}
