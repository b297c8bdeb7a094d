# Layout from its DEF

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)

# Kit and macro abstracts, then the DEF
read_lef $tech_lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(FLOW_IN_DEF)

# Stage database, when asked for
if {[info exists ::env(FLOW_OUT_DB)]} {
  write_db $::env(FLOW_OUT_DB)
  puts "eco: wrote $::env(FLOW_OUT_DB)"
}
