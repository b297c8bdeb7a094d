# Layout from its DEF

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

# Kit and macro abstracts, then the DEF
read_kit_lefs
read_def $::env(FLOW_IN_DEF)

# Stage database, when asked for
if {[info exists ::env(FLOW_OUT_DB)]} {
  write_db $::env(FLOW_OUT_DB)
  puts "eco: wrote $::env(FLOW_OUT_DB)"
}
